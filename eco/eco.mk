FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ECO_OUT ?= build/eco
KIT_UPDATE ?= $(ECO_OUT)/kit
ECO_THREADS ?= 4
ECO_NETLIST ?= build/flow/results/asap7/boaster_atc/base/6_final.v
ECO_SDC ?= constraints/boaster_atc_func.sdc

.PHONY: kit-update banned-count eco-measure eco

kit-update: $(KIT_UPDATE)/banned_cells.txt

$(KIT_UPDATE)/banned_cells.txt: $(call stamped,$(ECO_OUT)/stamps/kit.sha256,eco/derive_kit_update.tcl)
	tclsh eco/derive_kit_update.tcl $(PLATFORM_DIR) $(KIT_UPDATE)

banned-count: $(KIT_UPDATE)/banned_cells.txt
	tclsh eco/count_banned.tcl $(KIT_UPDATE)/banned_cells.txt $(ECO_NETLIST)

# slack of a layout under the kit and the raised rc, for example DEF=build/flow/results/.../6_final.def
eco-measure: $(KIT_UPDATE)/banned_cells.txt
	test -f "$(DEF)" || (echo "eco-measure: DEF=$(DEF) is not a file"; exit 1)
	LAYOUT_DEF=$(abspath $(DEF)) PLATFORM_DIR=$(PLATFORM_DIR) KIT_UPDATE=$(abspath $(KIT_UPDATE)) \
	  SDC_FILE=$(ECO_SDC) ECO_MEASURE_DIR=$(abspath $(ECO_OUT))/measure ECO_THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init eco/measure_slack.tcl \
	  > $(ECO_OUT)/measure.log 2>&1 || (tail -20 $(ECO_OUT)/measure.log; exit 1)
	cat $(ECO_OUT)/measure/slack.rpt

# kit-update ECO on a copy of the frozen routed database
ECO_SOURCE ?= $(flow_results)/6_final.odb
ECO_RESULTS ?= $(ECO_OUT)/results
ECO_MAX_DISPLACEMENT ?= 10
ECO_HOLD_MARGIN ?= 5
# the frozen flow's hold guard at the SRAM clock pins for repair on global-route wires
ECO_BANK_HOLD_GUARD ?= 10
ECO_SETUP_MARGIN ?= 0
# the platform's FILL_CELLS in each Vt
ECO_FILL_CELLS ?= $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_UPDATE=$(KIT_UPDATE) ECO_OUT=$(ECO_OUT) ECO_SOURCE=$(ECO_SOURCE) \
  ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(ECO_THREADS) ECO_DONT_USE="$(FLOW_DONT_USE)" \
  ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" BANK_HOLD_GUARD=$(ECO_BANK_HOLD_GUARD)

# one stage: its script reads the database of the stage before and writes its own, with the log named
# after the script or the second argument
eco_stage = $(ECO_ENV) $(PNR_EXE) -exit eco/$(1).tcl > $(ECO_OUT)/logs/$(or $(2),$(1)).log 2>&1 \
  || (tail -30 $(ECO_OUT)/logs/$(or $(2),$(1)).log; exit 1)

eco_common := eco/setup.tcl $(KIT_UPDATE)/banned_cells.txt

eco: $(ECO_RESULTS)/eco_final.gds
	cat $(ECO_OUT)/reports/*.rpt > $(ECO_OUT)/eco_record.rpt
	tclsh eco/count_banned.tcl $(KIT_UPDATE)/banned_cells.txt $(ECO_RESULTS)/eco_final.v \
	  | tee -a $(ECO_OUT)/eco_record.rpt | tail -1 | grep -q "^banned instances: 0 "

$(ECO_OUT)/1_prepare.odb: $(call stamped,$(ECO_OUT)/stamps/prepare.sha256,$(ECO_SOURCE) eco/prepare.tcl $(eco_common))
	mkdir -p $(ECO_OUT)/logs
	$(call eco_stage,prepare)

$(ECO_OUT)/2_replace.odb: $(call stamped,$(ECO_OUT)/stamps/replace.sha256,$(ECO_OUT)/1_prepare.odb eco/replace.tcl)
	$(call eco_stage,replace)

$(ECO_OUT)/3_global_route.odb: $(call stamped,$(ECO_OUT)/stamps/global_route.sha256,$(ECO_OUT)/2_replace.odb \
  eco/global_route.tcl flow/route_prepare.tcl)
	$(call eco_stage,global_route)

$(ECO_OUT)/4_repair.odb: $(call stamped,$(ECO_OUT)/stamps/repair.sha256,$(ECO_OUT)/3_global_route.odb eco/repair.tcl)
	$(call eco_stage,repair)

$(ECO_OUT)/5_detailed_route.odb: $(call stamped,$(ECO_OUT)/stamps/detailed_route.sha256,$(ECO_OUT)/4_repair.odb \
  eco/detailed_route.tcl)
	$(call eco_stage,detailed_route)

# sign-off parasitics; a failing check gets one more repair, and the check is made again on its result
$(ECO_OUT)/6_check.odb: $(call stamped,$(ECO_OUT)/stamps/check.sha256,$(ECO_OUT)/5_detailed_route.odb eco/check.tcl \
  eco/check_repair.tcl)
	rm -f $(ECO_OUT)/reports/6_*.rpt
	ECO_CHECK=5_detailed_route $(call eco_stage,check,check_5_detailed_route)
	if grep -q "^check: pass" $(ECO_OUT)/reports/6_check_5_detailed_route.rpt; then \
	  cp $(ECO_OUT)/5_detailed_route.odb $@; \
	else \
	  $(call eco_stage,check_repair) && ECO_CHECK=6_check_repair $(call eco_stage,check,check_6_check_repair) && \
	  grep -q "^check: pass" $(ECO_OUT)/reports/6_check_6_check_repair.rpt && \
	  cp $(ECO_OUT)/6_check_repair.odb $@; \
	fi

$(ECO_RESULTS)/eco_final.odb: $(call stamped,$(ECO_OUT)/stamps/finish.sha256,$(ECO_OUT)/6_check.odb eco/finish.tcl)
	mkdir -p $(ECO_RESULTS)
	$(call eco_stage,finish)

# The GDS is merged as the flow merges 6_final.gds, with the SRAMs left as empty cells. KLayout finds the
# LEF files relative to the DEF, so their paths are written relative to the results folder.
$(ECO_RESULTS)/eco_final.gds: $(ECO_RESULTS)/eco_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/klayout.lyt --reference-dir $(ECO_RESULTS) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_RESULTS)/eco_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/logs/gds.log 2>&1 || (tail -20 $(ECO_OUT)/logs/gds.log; exit 1)
