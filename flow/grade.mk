# Release 1.2: the 900 MHz speed grade. The same RTL, synthesized and laid out anew on the updated kit,
# in build folders of its own. Each step is the 850 MHz step run again with the variables below, so
# 'make grade-flow-STEP' stands for 'make STEP' of the grade (synth, place, cts, route, layout and so on).
GRADE_SIGNOFF_CONFIG := signoff/boaster_atc_900mhz.toml
GRADE_LIMITS := signoff/boaster_atc_900mhz.limits.toml
GRADE_FLOW_CONFIG := flow/config_900mhz.mk
GRADE_PERIOD_PS := 1111
GRADE_PERIOD_NS := 1.111
GRADE_SDC_FUNC := constraints/boaster_atc_900mhz_func.sdc
GRADE_SDC_SHIFT := constraints/boaster_atc_900mhz_shift.sdc
GRADE_SYNTH_OUT ?= build/synth_900mhz
GRADE_FLOW_WORK ?= build/flow_900mhz
GRADE_CHECKS ?= build/grade_900mhz
grade_results := $(abspath $(GRADE_FLOW_WORK))/results/asap7/$(DESIGN_NAME)/base
grade_reports := $(abspath $(GRADE_FLOW_WORK))/reports/asap7/$(DESIGN_NAME)/base

# The 850 MHz layout whose outline, core, macros and pins the grade keeps: its pins as placed, and its
# placement for the floorplan check.
GRADE_PINS_FROM ?= $(flow_results)/3_2_place_iop.tcl
GRADE_REFERENCE_DEF ?= $(flow_results)/3_3_place_gp.def

# Both readings of the kit update's ban: the derived list (every xp drive, the HB cells among them,
# and BUFx2) is already outside the 850 MHz dont-use patterns but for BUFx2, and the reading that
# counts only the buffers bans BUFx3 too.
GRADE_BANNED := BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*

# The flow reads the layer RC and extraction rules from the platform folder itself, so the grade's
# flow runs on a copy of the platform made of links to the installed one, with the kit update's
# raised setRC.tcl and rcx_patterns.rules in place of the installed ones.
GRADE_PLATFORM := $(abspath $(KIT_UPDATE))/platform

$(GRADE_PLATFORM)/setRC.tcl: $(KIT_UPDATE)/banned_cells.txt
	rm -rf $(GRADE_PLATFORM)
	mkdir -p $(GRADE_PLATFORM)
	for entry in $(PLATFORM_DIR)/*; do ln -s $$entry $(GRADE_PLATFORM)/ || exit 1; done
	rm $(GRADE_PLATFORM)/setRC.tcl $(GRADE_PLATFORM)/rcx_patterns.rules
	cp $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/setRC.tcl $(GRADE_PLATFORM)/

GRADE_VARS = GRADE_INSIDE=1 FLOW_WORK=$(GRADE_FLOW_WORK) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) \
  FLOW_SDC=$(GRADE_SDC_FUNC) FLOW_LIMITS=$(GRADE_LIMITS) FLOW_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
  FLOW_DONT_USE="$(FLOW_DONT_USE) $(GRADE_BANNED)" \
  FLOW_ARGS="PLATFORM_DIR=$(GRADE_PLATFORM) PINS_FROM=$(abspath $(GRADE_PINS_FROM))" \
  FLOW_INPUTS="flow/config.mk flow/pins_kept.tcl $(GRADE_PINS_FROM) $(GRADE_PLATFORM)/setRC.tcl" \
  SYNTH_OUT=$(GRADE_SYNTH_OUT) SYNTH_SDC=$(GRADE_SDC_FUNC) SYNTH_SET_RC=$(KIT_UPDATE)/setRC.tcl \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(GRADE_BANNED)"

# The rules below belong to the project's own make only. The grade's steps run in a make of their own
# (GRADE_INSIDE), where the 850 MHz flow's names stand for the grade's folders, and there a rule on the
# grade's final files would replace the flow's own rule for them.
ifndef GRADE_INSIDE

.PHONY: grade-layout ci-grade grade-sdc grade-sdc-check grade-sdc-check-bad grade-signoff grade-checks \
  grade-banned grade-banned-bad grade-scan-sim grade-four-state grade-floorplan grade-floorplan-bad \
  grade-slvt grade-clock-slew grade-equivalence

# the 850 MHz placement, where the grade's pins come from
$(GRADE_PINS_FROM):
	$(MAKE) --no-print-directory -f Makefile $(flow_results)/3_place.def

grade-flow-%: $(GRADE_PLATFORM)/setRC.tcl $(GRADE_PINS_FROM)
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

grade-layout: grade-flow-layout

$(grade_results)/6_final.def $(grade_results)/6_final.gds $(grade_results)/6_final.v:
	$(MAKE) --no-print-directory grade-flow-layout

# what CI holds the grade to: its configuration and constraints, and its placement, with the floorplan
# checks and the sign-off's early run
ci-grade: grade-sdc-check grade-sdc-check-bad
	signoff validate $(GRADE_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory grade-flow-ci-place
	$(MAKE) --no-print-directory grade-floorplan-bad
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(grade_results)/3_3_place_gp.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_grade

# the grade's constraints, derived from the 850 MHz ones and committed
grade-sdc:
	tclsh scripts/derive_grade_sdc.tcl constraints/boaster_atc_func.sdc 1176 $(GRADE_PERIOD_PS) $(GRADE_SDC_FUNC)
	tclsh scripts/derive_grade_sdc.tcl constraints/boaster_atc_shift.sdc 1176 $(GRADE_PERIOD_PS) $(GRADE_SDC_SHIFT)

# the committed constraints must be what the derivation writes now
grade-sdc-check:
	mkdir -p $(GRADE_CHECKS)/sdc
	for mode in func shift; do \
	  tclsh scripts/derive_grade_sdc.tcl constraints/boaster_atc_$$mode.sdc 1176 $(GRADE_PERIOD_PS) \
	    $(GRADE_CHECKS)/sdc/boaster_atc_900mhz_$$mode.sdc || exit 1; \
	  sed 's|$(GRADE_CHECKS)/sdc/|constraints/|' $(GRADE_CHECKS)/sdc/boaster_atc_900mhz_$$mode.sdc \
	    | diff constraints/boaster_atc_900mhz_$$mode.sdc - || { echo "constraints/boaster_atc_900mhz_$$mode.sdc is stale"; exit 1; }; \
	done

# an 850 MHz SDC with one more line at the old period must be refused
grade-sdc-check-bad:
	mkdir -p $(GRADE_CHECKS)/sdc_bad
	cp constraints/boaster_atc_func.sdc $(GRADE_CHECKS)/sdc_bad/func.sdc
	echo "set_max_delay 1176 -from [get_ports rst_n] -to [get_clocks clk]" >> $(GRADE_CHECKS)/sdc_bad/func.sdc
	tclsh scripts/derive_grade_sdc.tcl $(GRADE_CHECKS)/sdc_bad/func.sdc 1176 $(GRADE_PERIOD_PS) \
	  $(GRADE_CHECKS)/sdc_bad/out.sdc > $(GRADE_CHECKS)/sdc_bad/derive.log 2>&1; test $$? -ne 0
	grep "the period 1176 stands in a line that is not derived" $(GRADE_CHECKS)/sdc_bad/derive.log

grade-signoff:
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the 850 MHz own checks on the grade's layout, each in a folder of its own; every part runs
grade-checks:
	status=0; \
	for target in grade-sdc-check grade-sdc-check-bad grade-banned grade-banned-bad grade-equivalence grade-scan-sim \
	  grade-four-state grade-floorplan grade-floorplan-bad grade-slvt grade-clock-slew; do \
	  $(MAKE) --no-print-directory $$target || { echo "grade check $$target failed"; status=1; }; \
	done; \
	exit $$status

# no cell of either reading of the ban: the derived list and BUFx3
$(GRADE_CHECKS)/banned_cells.txt: $(KIT_UPDATE)/banned_cells.txt
	mkdir -p $(GRADE_CHECKS)
	{ cat $<; for vt in R L SL; do echo BUFx3_ASAP7_75t_$$vt; done; } > $@

grade-banned: $(GRADE_CHECKS)/banned_cells.txt
	tclsh eco/count_banned.tcl $(GRADE_CHECKS)/banned_cells.txt $(grade_results)/6_final.v

# the ECO netlist has no banned cell of the derived list but keeps the frozen layout's BUFx3
grade-banned-bad: $(GRADE_CHECKS)/banned_cells.txt
	mkdir -p $(GRADE_CHECKS)/banned_bad
	tclsh eco/count_banned.tcl $(GRADE_CHECKS)/banned_cells.txt $(ECO_RESULTS)/eco_final.v \
	  > $(GRADE_CHECKS)/banned_bad/eco.log 2>&1; test $$? -ne 0
	grep -E "^BUFx3_ASAP7_75t_[RL] +[1-9]" $(GRADE_CHECKS)/banned_bad/eco.log

grade-equivalence:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(grade_results)/3_3_place_gp.v \
	  EQ_OUT=$(GRADE_CHECKS)/equivalence SYNTH_OUT=$(GRADE_SYNTH_OUT) SYNTH_SDC=$(GRADE_SDC_FUNC)

grade-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(grade_results)/6_final.v SCAN_OUT=$(GRADE_CHECKS)/scan

# The bench models the clock gate as ICGx1 only, so the run reads a copy of the netlist with every
# gate named ICGx1; the drives share one function.
grade-four-state:
	$(MAKE) --no-print-directory $(GRADE_CHECKS)/scan/cells.v SCAN_OUT=$(GRADE_CHECKS)/scan
	sed -E 's/\bICGx[0-9]+_ASAP7_75t_(R|L|SL)\b/ICGx1_ASAP7_75t_R/g' $(grade_results)/6_final.v \
	  > $(GRADE_CHECKS)/four_state_netlist.v
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(GRADE_CHECKS)/four_state FOUR_STATE_PERIOD=$(GRADE_PERIOD_NS) \
	  FOUR_STATE_SOURCES="$(GRADE_CHECKS)/four_state_netlist.v $(GRADE_CHECKS)/scan/cells.v"

# outline, core, macros and pins held to the 850 MHz layout, pin sides, chains and routing layers
grade-floorplan:
	$(MAKE) --no-print-directory check-floorplan $(GRADE_VARS)

# the same check must refuse a copy of the grade's placement with one pin moved along its edge
grade-floorplan-bad:
	mkdir -p $(GRADE_CHECKS)/floorplan_bad
	tclsh tests/cases/def_pin_moved.tcl $(grade_results)/3_3_place_gp.def $(GRADE_CHECKS)/floorplan_bad/moved.def \
	  > $(GRADE_CHECKS)/floorplan_bad/moved.txt
	cat $(GRADE_CHECKS)/floorplan_bad/moved.txt
	$(FLOW_ENV) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) SDC_FILE=$(GRADE_SDC_FUNC) LIMITS=$(GRADE_LIMITS) \
	  REFERENCE_DEF=$(GRADE_REFERENCE_DEF) LAYOUT_DEF=$(GRADE_CHECKS)/floorplan_bad/moved.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(GRADE_CHECKS)/floorplan_bad/check_floorplan.log 2>&1; \
	  test $$? -ne 0
	rm $(GRADE_CHECKS)/floorplan_bad/moved.def
	grep -F "FAIL port $$(cut -d' ' -f2 $(GRADE_CHECKS)/floorplan_bad/moved.txt) at" $(GRADE_CHECKS)/floorplan_bad/check_floorplan.log

grade-slvt:
	tclsh scripts/slvt_share.tcl $(grade_results)/6_final.def

# the grade is extracted with the raised capacitance of the kit update, in both modes at every corner
grade-clock-slew:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_OUT=$(GRADE_CHECKS)/clock_slew \
	  CLOCK_SLEW_FROZEN_DEF=$(grade_results)/6_final.def CLOCK_SLEW_FROZEN_RC=$(KIT_UPDATE)/setRC.tcl \
	  CLOCK_SLEW_FROZEN_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	  CLOCK_SLEW_FUNC_SDC=$(GRADE_SDC_FUNC) CLOCK_SLEW_SHIFT_SDC=$(GRADE_SDC_SHIFT)

endif
