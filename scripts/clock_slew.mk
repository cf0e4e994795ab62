CLOCK_SLEW_OUT ?= build/clock_slew
CLOCK_SLEW_THREADS ?= 4
CLOCK_SLEW_FUNC_SDC ?= constraints/boaster_atc_func.sdc
CLOCK_SLEW_SHIFT_SDC ?= constraints/boaster_atc_shift.sdc

CLOCK_SLEW_FROZEN_DEF ?= $(flow_results)/6_final.def
CLOCK_SLEW_FROZEN_RC ?= $(PLATFORM_DIR)/setRC.tcl
CLOCK_SLEW_FROZEN_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# the eco is extracted with the raised capacitance of the kit update
ECO_RESULTS ?= build/eco/results
KIT_UPDATE ?= build/eco/kit
CLOCK_SLEW_ECO_DEF ?= $(ECO_RESULTS)/eco_final.def
CLOCK_SLEW_ECO_RC ?= $(KIT_UPDATE)/setRC.tcl
CLOCK_SLEW_ECO_RULES ?= $(KIT_UPDATE)/rcx_patterns.rules

# the failing input's weak buffer, a delay cell with the footprint of BUFx4
CLOCK_SLEW_WEAK_MASTER ?= HB4xp67_ASAP7_75t_R
CLOCK_SLEW_WEAK_LEF ?= $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# One run: $(1) folder, $(2) DEF, $(3) layer RC, $(4) extraction rules, $(5) func SDC, $(6) shift SDC.
# The layouts are no prerequisites, so that a check never starts a rebuild, and a missing one fails it.
clock_slew_run = mkdir -p $(CLOCK_SLEW_OUT)/$(1) && \
  PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SLEW_DEF=$(2) CLOCK_SLEW_RC=$(3) CLOCK_SLEW_RULES=$(4) \
  CLOCK_SLEW_FUNC_SDC=$(5) CLOCK_SLEW_SHIFT_SDC=$(6) CLOCK_SLEW_DIR=$(CLOCK_SLEW_OUT)/$(1) \
  CLOCK_SLEW_THREADS=$(CLOCK_SLEW_THREADS) openroad -exit -no_init scripts/clock_slew.tcl \
  > $(CLOCK_SLEW_OUT)/$(1)/clock_slew.log 2>&1

# the report without its list of pins, or the end of the log where no report was written
clock_slew_show = if test -s $(CLOCK_SLEW_OUT)/$(1)/clock_slew.rpt; then \
    grep -v "^over " $(CLOCK_SLEW_OUT)/$(1)/clock_slew.rpt; \
  else \
    tail -20 $(CLOCK_SLEW_OUT)/$(1)/clock_slew.log; \
  fi

clock_slew_passed = test "$$(tail -n 1 $(CLOCK_SLEW_OUT)/$(1)/clock_slew.rpt 2>/dev/null)" = "clock slew: pass"

.PHONY: clock-slew clock-slew-raised clock-slew-eco clock-slew-bad

clock-slew:
	$(call clock_slew_run,frozen,$(CLOCK_SLEW_FROZEN_DEF),$(CLOCK_SLEW_FROZEN_RC),$(CLOCK_SLEW_FROZEN_RULES),$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,frozen); test $$status -eq 0 && $(call clock_slew_passed,frozen)

# The ECO keeps the tree, so the frozen layout is also measured under the kit update's raised rules.
clock-slew-raised: $(KIT_UPDATE)/banned_cells.txt
	$(call clock_slew_run,raised,$(CLOCK_SLEW_FROZEN_DEF),$(CLOCK_SLEW_ECO_RC),$(CLOCK_SLEW_ECO_RULES),$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,raised); test $$status -eq 0 && $(call clock_slew_passed,raised)

clock-slew-eco:
	$(call clock_slew_run,eco,$(CLOCK_SLEW_ECO_DEF),$(CLOCK_SLEW_ECO_RC),$(CLOCK_SLEW_ECO_RULES),$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,eco); test $$status -eq 0 && $(call clock_slew_passed,eco)

# Two failing inputs. The func SDC without its clock-path limit must be refused before anything is
# loaded, and a copy of the frozen layout with one leaf clock buffer weakened must be refused with
# that buffer's output named.
clock-slew-bad:
	mkdir -p $(CLOCK_SLEW_OUT)/bad
	sed '/^[[:space:]]*set_max_transition.*-clock_path/d' $(CLOCK_SLEW_FUNC_SDC) > $(CLOCK_SLEW_OUT)/bad/no_limit.sdc
	$(call clock_slew_run,bad/no_limit,$(CLOCK_SLEW_FROZEN_DEF),$(CLOCK_SLEW_FROZEN_RC),$(CLOCK_SLEW_FROZEN_RULES),$(CLOCK_SLEW_OUT)/bad/no_limit.sdc,$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,bad/no_limit); test $$status -ne 0
	tail -n 1 $(CLOCK_SLEW_OUT)/bad/no_limit/clock_slew.rpt | grep -q "^clock slew: FAIL, .*no_limit.sdc sets no clock-path"
	tclsh tests/cases/clock_buffer_weakened.tcl $(CLOCK_SLEW_FROZEN_DEF) $(CLOCK_SLEW_WEAK_LEF) \
	  $(CLOCK_SLEW_WEAK_MASTER) $(CLOCK_SLEW_OUT)/bad/weakened.def > $(CLOCK_SLEW_OUT)/bad/weakened.txt
	cat $(CLOCK_SLEW_OUT)/bad/weakened.txt
	$(call clock_slew_run,bad/weakened,$(CLOCK_SLEW_OUT)/bad/weakened.def,$(CLOCK_SLEW_FROZEN_RC),$(CLOCK_SLEW_FROZEN_RULES),$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,bad/weakened); test $$status -ne 0
	rm $(CLOCK_SLEW_OUT)/bad/weakened.def
	tail -n 1 $(CLOCK_SLEW_OUT)/bad/weakened/clock_slew.rpt | grep -q "^clock slew: FAIL, .* over the limit"
	grep "^over .* $$(cut -d' ' -f1 $(CLOCK_SLEW_OUT)/bad/weakened.txt)/Y " $(CLOCK_SLEW_OUT)/bad/weakened/clock_slew.rpt
