SPARES_OUT ?= build/spares
SPARES_DB := $(SPARES_OUT)/db
SPARES_RESULTS := $(SPARES_OUT)/results
SPARES_START ?= build/revb/results/revb_final
SPARES_STAMP := $(SPARES_OUT)/start_def.sha256
SPARES_THREADS ?= 8
SPARES_GRID ?= 8 6
SPARES_SNAP ?= 8
SPARES_PLAN_REACH ?= 18
SPARES_WINDOW ?= 8
SPARES_SEARCH ?= 8
SPARES_MAX_DISPLACEMENT ?= 10
SPARE_REACH ?= 20
SPARE_REPORT_DEF ?= $(SPARES_RESULTS)/revb_spares.def
# the cluster at the north end of way 0's pin channel, the only one near the clock rows there
SPARE_BAD_CLUSTER ?= c35

SPARES_ENV = $(ECO_ENV) ECO_OUT=$(SPARES_OUT) ECO_THREADS=$(SPARES_THREADS) SPARES_DB=$(SPARES_DB) \
  SPARES_START=$(SPARES_START) SPARES_RESULTS=$(SPARES_RESULTS) SPARES_GRID="$(SPARES_GRID)" \
  SPARES_SNAP=$(SPARES_SNAP) SPARES_PLAN_REACH=$(SPARES_PLAN_REACH) SPARES_WINDOW=$(SPARES_WINDOW) \
  SPARES_SEARCH=$(SPARES_SEARCH) SPARES_MAX_DISPLACEMENT=$(SPARES_MAX_DISPLACEMENT)

spares_stage = $(SPARES_ENV) $(PNR_EXE) -exit eco/spares/$(1).tcl > $(SPARES_OUT)/logs/$(1).log 2>&1 \
  || (tail -30 $(SPARES_OUT)/logs/$(1).log; exit 1)

spares_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: spares spares-start spare-report spare-report-bad

# The tie nets are new, so every net that the comparison with run 36 finds rerouted is a neighbour that
# the router moved.
spares: $(SPARES_RESULTS)/revb_spares.gds
	timeout 900 tclsh scripts/routes_changed.tcl $(SPARES_START).def $(SPARES_RESULTS)/revb_spares.def \
	  $(SPARES_OUT)/reports/rerouted.txt > $(SPARES_OUT)/reports/routes.log
	cat $(SPARES_OUT)/reports/*.rpt $(SPARES_OUT)/reports/routes.log > $(SPARES_OUT)/spares_record.rpt
	cat $(SPARES_OUT)/spares_record.rpt

# Run 36 is read where it stands and never remade here. The stage is redone when the content of its
# DEF changes, so the stamp is rewritten only when the hash differs, and is written in dry runs too (+).
spares-start:
	@test -s $(SPARES_START).def && test -s $(SPARES_START).odb \
	  || { echo "missing $(SPARES_START).def or .odb, which the spares start from"; exit 1; }

$(SPARES_STAMP): spares-start
	+mkdir -p $(SPARES_OUT)
	+sha256sum $(SPARES_START).def | cut -d' ' -f1 > $@.new
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the placement reads every script here but those of the later stages
spares_place_scripts := eco/setup.tcl \
  $(filter-out eco/spares/route.tcl eco/spares/finish.tcl,$(wildcard eco/spares/*.tcl))

$(SPARES_DB)/1_place.odb: $(call stamped,$(SPARES_OUT)/stamps/place.sha256,$(SPARES_STAMP) $(spares_place_scripts))
	for file in $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/rcx_patterns.rules; do \
	  test -s $$file || { echo "missing $$file"; exit 1; }; done
	rm -f $(SPARES_OUT)/reports/*.rpt
	mkdir -p $(SPARES_DB) $(SPARES_OUT)/logs
	$(call spares_stage,place)

$(SPARES_DB)/3_detailed_route.odb: $(call stamped,$(SPARES_OUT)/stamps/route.sha256,$(SPARES_DB)/1_place.odb \
  eco/spares/route.tcl flow/route_prepare.tcl)
	$(call spares_stage,route)

$(SPARES_RESULTS)/revb_spares.odb: $(call stamped,$(SPARES_OUT)/stamps/finish.sha256,$(SPARES_DB)/3_detailed_route.odb \
  eco/spares/finish.tcl)
	$(call spares_stage,finish)

# merged as revb_final.gds is, with the SRAMs left as empty cells and the LEF paths relative to the results
$(SPARES_RESULTS)/revb_spares.gds: $(SPARES_RESULTS)/revb_spares.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SPARES_DB)/klayout.lyt --reference-dir $(SPARES_RESULTS) \
	  --lef-files $(spares_lefs)
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(SPARES_RESULTS)/revb_spares.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SPARES_DB)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SPARES_OUT)/logs/gds.log 2>&1 || (tail -20 $(SPARES_OUT)/logs/gds.log; exit 1)

# The report reads the tape-out DEF where it stands, and takes BUFx2 and BUFx3 as banned besides the list.
spare_report = timeout 600 tclsh scripts/spare_report.tcl $(KIT_UPDATE)/banned_cells.txt $(SPARE_REACH) \
  $(1) $(spares_lefs) > $(2) 2>&1

spare-report:
	mkdir -p $(SPARES_OUT)/checks
	test -s $(SPARE_REPORT_DEF) || { echo "missing $(SPARE_REPORT_DEF)"; exit 1; }
	$(call spare_report,$(SPARE_REPORT_DEF),$(SPARES_OUT)/checks/spare_report.log); \
	  status=$$?; cat $(SPARES_OUT)/checks/spare_report.log; test $$status -eq 0

# Copies of the tape-out DEF that the report must refuse: a spare output on a logic net, a spare input
# moved from its tie net to a logic net, two spares of banned masters, and one cluster moved onto another.
spare-report-bad:
	test -s $(SPARE_REPORT_DEF) || { echo "missing $(SPARE_REPORT_DEF)"; exit 1; }
	mkdir -p $(SPARES_OUT)/checks/bad
	for case in output input banned moved; do \
	  timeout 600 tclsh tests/cases/spare_disturbed.tcl $(SPARE_REPORT_DEF) $$case $(SPARE_BAD_CLUSTER) \
	    $(SPARES_OUT)/checks/bad/$$case.def > $(SPARES_OUT)/checks/bad/$$case.txt || exit 1; \
	  cat $(SPARES_OUT)/checks/bad/$$case.txt; \
	  $(call spare_report,$(SPARES_OUT)/checks/bad/$$case.def,$(SPARES_OUT)/checks/bad/$$case.log); \
	  status=$$?; rm $(SPARES_OUT)/checks/bad/$$case.def; grep "^FAIL" $(SPARES_OUT)/checks/bad/$$case.log; \
	  test $$status -eq 1 || { echo "the spare report passed the $$case case"; exit 1; }; \
	done
	grep -q "^FAIL spare .* pin Y on net .*, which is not its cluster's tie net" $(SPARES_OUT)/checks/bad/output.log
	grep -q "^FAIL spare .* pin A on net .*, which is not its cluster's tie net" $(SPARES_OUT)/checks/bad/input.log
	grep -q "^FAIL spare .* is BUFx3_ASAP7_75t_R, a banned master" $(SPARES_OUT)/checks/bad/banned.log
	grep -q "^FAIL spare .* is INVxp67_ASAP7_75t_R, a banned master" $(SPARES_OUT)/checks/bad/banned.log
	grep -q "^FAIL .* logic cells farther than $(SPARE_REACH) um from a cluster" $(SPARES_OUT)/checks/bad/moved.log
