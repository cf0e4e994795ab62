ifndef REVB_SOURCE
include eco/revb/sources.mk
endif
include tools/revb.mk

REVB_SYNTH := $(REVB_OUT)/synth
REVB_NETLIST := $(REVB_SYNTH)/$(DESIGN_NAME).v
REVB_CHANGED := $(REVB_OUT)/compare/changed_registers.txt
REVB_DB := $(REVB_OUT)/eco
REVB_RESULTS := $(REVB_OUT)/results
REVB_START ?= $(ECO_RESULTS)/eco_final.odb
REVB_THREADS ?= 8
REVB_MAX_DISPLACEMENT ?= 10

REVB_ENV = $(ECO_ENV) ECO_OUT=$(REVB_OUT) ECO_THREADS=$(REVB_THREADS) ECO_MAX_DISPLACEMENT=$(REVB_MAX_DISPLACEMENT) \
  REVB_DB=$(REVB_DB) REVB_START=$(REVB_START) REVB_NETLIST=$(REVB_NETLIST) REVB_CHANGED=$(REVB_CHANGED) \
  REVB_REGISTERS_A=$(SYNTH_OUT)/registers.tsv REVB_REGISTERS_B=$(REVB_SYNTH)/registers.tsv REVB_RESULTS=$(REVB_RESULTS)

revb_stage = $(REVB_ENV) $(PNR_EXE) -exit eco/revb/$(1).tcl > $(REVB_OUT)/logs/$(or $(2),$(1)).log 2>&1 \
  || (tail -30 $(REVB_OUT)/logs/$(or $(2),$(1)).log; exit 1)

revb_common := eco/setup.tcl eco/revb/setup.tcl

# The frozen netlist, the kit update and run 32 are read where they stand and are never remade here, so
# that no stage of revision B can start a rebuild of the frozen layout or the kit-update ECO.
revb_inputs = for file in $(1); do test -f $$file || { echo "missing $$file, which revision B starts from"; exit 1; }; done

# Synthesis runs in a make of its own, where the revision B netlist is the synthesis target itself.
ifndef REVB_INSIDE

.PHONY: revb-synth revb-compare revb-compare-bad revb-eco revb-synth-patched

revb-synth: $(REVB_NETLIST)

# revision B on the kit update: its raised layer RC, and both readings of its ban
$(REVB_NETLIST): $(call stamped,$(REVB_OUT)/stamps/synth.sha256,$(REVB_SOURCE)/rtl.applied $(SYNTH_SDC) tools/synth.tcl)
	$(call revb_inputs,$(KIT_UPDATE)/setRC.tcl)
	mkdir -p $(REVB_OUT)/reports $(REVB_OUT)/logs
	$(MAKE) --no-print-directory synth REVB_INSIDE=1 SYNTH_OUT=$(REVB_SYNTH) SYNTH_RTL="$(REVB_RTL)" \
	  SYNTH_SET_RC=$(KIT_UPDATE)/setRC.tcl SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(GRADE_BANNED)"
	{ echo "1_synth: $(REVB_RTL)"; $(revb_synth_lines) $(REVB_SYNTH)/synth.log; } > $(REVB_OUT)/reports/1_synth.rpt

revb-compare: $(REVB_CHANGED)

$(REVB_CHANGED): $(call stamped,$(REVB_OUT)/stamps/compare.sha256,$(REVB_NETLIST) tools/revb_compare.tcl)
	$(call revb_inputs,$(SYNTH_NETLIST) $(ECO_RESULTS)/eco_final.v)
	mkdir -p $(REVB_OUT)/reports $(REVB_OUT)/logs
	$(REVB_COMPARE) $(REVB_OUT)/compare $(SYNTH_NETLIST) $(REVB_NETLIST) $(ECO_RESULTS)/eco_final.v "$(EQ_CLOCKS)" \
	  $(vt_libs) $(macro_libs) > $(REVB_OUT)/logs/compare.log 2>&1 || (tail -20 $(REVB_OUT)/logs/compare.log; exit 1)
	{ echo "2_compare: $(notdir $(SYNTH_NETLIST)) of revision A against revision B"; cat $(REVB_OUT)/compare/compare.rpt; } \
	  > $(REVB_OUT)/reports/2_compare.rpt

# the comparison must refuse revision A against itself, and a database that lacks the read data registers
revb-compare-bad: $(REVB_CHANGED)
	$(REVB_COMPARE) $(REVB_OUT)/compare/bad_same $(SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_RESULTS)/eco_final.v \
	  "$(EQ_CLOCKS)" $(vt_libs) $(macro_libs) > $(REVB_OUT)/logs/compare_bad_same.log 2>&1; test $$? -ne 0
	grep "^revision B changes no register" $(REVB_OUT)/logs/compare_bad_same.log
	sed 's/u_apb_slave\.response_rdata/u_apb_slave.response_gone/g' $(ECO_RESULTS)/eco_final.v \
	  > $(REVB_OUT)/compare/bad_missing.v
	$(REVB_COMPARE) $(REVB_OUT)/compare/bad_missing $(SYNTH_NETLIST) $(REVB_NETLIST) $(REVB_OUT)/compare/bad_missing.v \
	  "$(EQ_CLOCKS)" $(vt_libs) $(macro_libs) > $(REVB_OUT)/logs/compare_bad_missing.log 2>&1; test $$? -ne 0
	rm $(REVB_OUT)/compare/bad_missing.v
	grep "^registers that the database lacks: .*response_rdata" $(REVB_OUT)/logs/compare_bad_missing.log

# Revision B's synthesized netlist for the sign-off: revision A's with the same patch as the layout. A
# netlist synthesized anew from revision B's RTL has the same function, but every cone of it is built
# afresh, and the sign-off's prover leaves the parity trees of L2 undecided against the layout's.
REVB_SYNTH_PATCH := $(REVB_OUT)/synth_patch
REVB_SYNTH_PATCHED := $(REVB_SYNTH_PATCH)/$(DESIGN_NAME).v

revb-synth-patched: $(REVB_SYNTH_PATCHED)

$(REVB_SYNTH_PATCHED): $(call stamped,$(REVB_OUT)/stamps/synth_patch.sha256,$(REVB_CHANGED) $(REVB_NETLIST) \
  eco/revb/netlist.tcl eco/revb/patch.tcl $(revb_common))
	$(call revb_inputs,$(SYNTH_NETLIST) $(SYNTH_OUT)/registers.tsv $(KIT_UPDATE)/banned_cells.txt)
	rm -rf $(REVB_SYNTH_PATCH)
	mkdir -p $(REVB_SYNTH_PATCH) $(REVB_OUT)/logs
	$(REVB_ENV) DESIGN_NAME=$(DESIGN_NAME) REVB_DB=$(REVB_SYNTH_PATCH) REVB_SYNTH_A=$(SYNTH_NETLIST) $(PNR_EXE) -exit eco/revb/netlist.tcl \
	  > $(REVB_OUT)/logs/netlist.log 2>&1 || (tail -30 $(REVB_OUT)/logs/netlist.log; exit 1)
	$(REVB_ENV) DESIGN_NAME=$(DESIGN_NAME) REVB_DB=$(REVB_SYNTH_PATCH) REVB_START=$(REVB_SYNTH_PATCH)/0_netlist.odb REVB_NETLIST_ONLY=1 \
	  $(PNR_EXE) -exit eco/revb/patch.tcl > $(REVB_OUT)/logs/patch_netlist.log 2>&1 \
	  || (tail -30 $(REVB_OUT)/logs/patch_netlist.log; exit 1)
	test -s $@

revb-eco: $(REVB_RESULTS)/revb_final.gds $(REVB_SYNTH_PATCHED)
	cat $(REVB_OUT)/reports/*.rpt > $(REVB_OUT)/revb_record.rpt

# Run 32 is never remade here, but a stage is redone when the content of its DEF changes: the stamp is
# rewritten only when the hash differs, and is written in dry runs too (+).
REVB_STAMP := $(REVB_OUT)/start_def.sha256

.PHONY: revb-start
revb-start:
	@test -s $(REVB_START) && test -s $(REVB_START:.odb=.def) \
	  || { echo "missing $(REVB_START) or its DEF, which revision B starts from"; exit 1; }

$(REVB_STAMP): revb-start
	+mkdir -p $(REVB_OUT)
	+sha256sum $(REVB_START:.odb=.def) | cut -d' ' -f1 > $@.new
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_DB)/3_patch.odb: $(call stamped,$(REVB_OUT)/stamps/patch.sha256,$(REVB_STAMP) $(REVB_CHANGED) $(REVB_NETLIST) \
  eco/revb/patch.tcl $(revb_common))
	$(call revb_inputs,$(REVB_START) $(SYNTH_OUT)/registers.tsv $(KIT_UPDATE)/banned_cells.txt)
	mkdir -p $(REVB_DB) $(REVB_OUT)/logs
	$(call revb_stage,patch)

$(REVB_DB)/4_place.odb: $(call stamped,$(REVB_OUT)/stamps/place.sha256,$(REVB_DB)/3_patch.odb eco/revb/place.tcl)
	$(call revb_stage,place)

$(REVB_DB)/5_global_route.odb: $(call stamped,$(REVB_OUT)/stamps/global_route.sha256,$(REVB_DB)/4_place.odb \
  eco/revb/global_route.tcl flow/route_prepare.tcl)
	$(call revb_stage,global_route)

$(REVB_DB)/6_repair.odb: $(call stamped,$(REVB_OUT)/stamps/repair.sha256,$(REVB_DB)/5_global_route.odb eco/revb/repair.tcl)
	$(call revb_stage,repair)

$(REVB_DB)/7_detailed_route.odb: $(call stamped,$(REVB_OUT)/stamps/detailed_route.sha256,$(REVB_DB)/6_repair.odb \
  eco/revb/detailed_route.tcl)
	$(call revb_stage,detailed_route)

# sign-off parasitics; a failing check gets one more repair round, and is made again on its result
$(REVB_DB)/8_check.odb: $(call stamped,$(REVB_OUT)/stamps/check.sha256,$(REVB_DB)/7_detailed_route.odb eco/revb/check.tcl \
  eco/revb/check_repair.tcl)
	rm -f $(REVB_OUT)/reports/8_*.rpt
	REVB_CHECK=7_detailed_route $(call revb_stage,check,check_7_detailed_route)
	if grep -q "^check: pass" $(REVB_OUT)/reports/8_check_7_detailed_route.rpt; then \
	  cp $(REVB_DB)/7_detailed_route.odb $@; \
	else \
	  $(call revb_stage,check_repair) && REVB_CHECK=8_check_repair $(call revb_stage,check,check_8_check_repair) && \
	  grep -q "^check: pass" $(REVB_OUT)/reports/8_check_8_check_repair.rpt && \
	  cp $(REVB_DB)/8_check_repair.odb $@; \
	fi

$(REVB_RESULTS)/revb_final.odb: $(call stamped,$(REVB_OUT)/stamps/finish.sha256,$(REVB_DB)/8_check.odb eco/revb/finish.tcl)
	mkdir -p $(REVB_RESULTS)
	$(call revb_stage,finish)

# merged as eco_final.gds is, with the SRAMs left as empty cells and the LEF paths relative to the results
$(REVB_RESULTS)/revb_final.gds: $(REVB_RESULTS)/revb_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(REVB_DB)/klayout.lyt --reference-dir $(REVB_RESULTS) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(REVB_RESULTS)/revb_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REVB_DB)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVB_OUT)/logs/gds.log 2>&1 || (tail -20 $(REVB_OUT)/logs/gds.log; exit 1)

endif

# the sign-off's reference netlist against revision B's RTL, and the final netlist against it too
ifndef REVB_INSIDE
.PHONY: revb-synth-equivalence revb-final-equivalence

revb-synth-equivalence: $(REVB_SYNTH_PATCHED)
	$(MAKE) --no-print-directory equivalence REVB_INSIDE=1 EQ_NETLIST=$(REVB_SYNTH_PATCHED) \
	  EQ_OUT=$(REVB_OUT)/checks/synth_equivalence SYNTH_OUT=$(REVB_SYNTH) SYNTH_RTL="$(REVB_RTL)"

revb-final-equivalence: $(REVB_RESULTS)/revb_final.v
	$(MAKE) --no-print-directory equivalence REVB_INSIDE=1 EQ_NETLIST=$(REVB_RESULTS)/revb_final.v \
	  EQ_OUT=$(REVB_OUT)/checks/final_equivalence SYNTH_OUT=$(REVB_SYNTH) SYNTH_RTL="$(REVB_RTL)"
endif
