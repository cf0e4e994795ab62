# Release 1.5: the wide derivative. Revision C's synthesized netlist, laid out anew on the updated kit
# in a 2:1 outline, in build folders of its own. As for the grade, 'make wide-flow-STEP' runs the
# 850 MHz flow's STEP with the variables below.
WIDE_SIGNOFF_CONFIG := signoff/boaster_atc_wide.toml
WIDE_FLOW_CONFIG := flow/config_wide.mk
WIDE_FLOW_WORK ?= build/flow_wide
WIDE_CHECKS ?= build/wide
WIDE_THREADS := 8
WIDE_SDC_FUNC := constraints/boaster_atc_func.sdc
WIDE_SDC_SHIFT := constraints/boaster_atc_shift.sdc
wide_results := $(abspath $(WIDE_FLOW_WORK))/results/asap7/$(DESIGN_NAME)/base
wide_reports := $(abspath $(WIDE_FLOW_WORK))/reports/asap7/$(DESIGN_NAME)/base
wide_logs := $(abspath $(WIDE_FLOW_WORK))/logs/asap7/$(DESIGN_NAME)/base

# revision C's netlist as synthesized for the comparison with revision B, on the updated kit
WIDE_VARS = GRADE_INSIDE=1 WIDE_INSIDE=1 REVB_INSIDE=1 REVC_INSIDE=1 NUM_CORES=$(WIDE_THREADS) \
  FLOW_WORK=$(WIDE_FLOW_WORK) FLOW_CONFIG=$(WIDE_FLOW_CONFIG) FLOW_SDC=$(WIDE_SDC_FUNC) \
  FLOW_LIMITS=signoff/boaster_atc.limits.toml FLOW_REFERENCE_DEF= \
  FLOW_DONT_USE="$(FLOW_DONT_USE) $(GRADE_BANNED)" \
  FLOW_ARGS="PLATFORM_DIR=$(GRADE_PLATFORM)" \
  FLOW_INPUTS="flow/config.mk flow/pins_wide.tcl flow/macro_place_wide.tcl $(GRADE_PLATFORM)/setRC.tcl" \
  FLOW_CTS_INPUTS="flow/spares.tcl $(filter-out $(addprefix eco/spares/,setup.tcl place.tcl route.tcl finish.tcl),$(wildcard eco/spares/*.tcl))" \
  SYNTH_OUT=$(REVC_SYNTH) SYNTH_SDC=$(WIDE_SDC_FUNC) SYNTH_RTL="$(REVC_RTL)" SYNTH_SET_RC=$(KIT_UPDATE)/setRC.tcl \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(GRADE_BANNED)"

ifndef WIDE_INSIDE

.PHONY: wide-layout ci-wide wide-signoff

wide-flow-%: $(GRADE_PLATFORM)/setRC.tcl $(REVC_NETLIST)
	$(MAKE) --no-print-directory $* $(WIDE_VARS)

wide-layout: wide-flow-layout

$(wide_results)/6_final.def $(wide_results)/6_final.gds $(wide_results)/6_final.v:
	$(MAKE) --no-print-directory wide-flow-layout

# the derivative's configuration, its placement with the floorplan checks, and the early sign-off
ci-wide:
	signoff validate $(WIDE_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory wide-flow-ci-place
	signoff run $(WIDE_SIGNOFF_CONFIG) --early $(wide_results)/3_3_place_gp.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_wide

wide-signoff:
	signoff run $(WIDE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the hand-off, extracted with the kit update's raised capacitance as the ECOs are
VIEWS_WIDE_DEF ?= $(wide_results)/6_final.def
VIEWS_WIDE_GDS ?= $(wide_results)/6_final.gds

views-wide: $(VIEWS_WIDE_GDS) $(VIEWS_WIDE_DEF) $(KIT_UPDATE)/banned_cells.txt flow/views.tcl
	$(call write_views,wide,$(VIEWS_WIDE_DEF),$(VIEWS_WIDE_GDS),$(VIEWS_ECO_RC),$(VIEWS_ECO_RULES),boaster_atc)

endif

-include flow/wide_checks.mk
