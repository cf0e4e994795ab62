VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 2
VIEWS_MODES := func shift
VIEWS_CORNERS := SS TT FF

VIEWS_FROZEN_DEF ?= $(flow_results)/6_final.def
VIEWS_FROZEN_GDS ?= $(flow_results)/6_final.gds
VIEWS_FROZEN_RC ?= $(PLATFORM_DIR)/setRC.tcl
VIEWS_FROZEN_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# the eco is extracted with the raised capacitance of the kit update
ECO_RESULTS ?= build/eco/results
KIT_UPDATE ?= build/eco/kit
VIEWS_ECO_DEF ?= $(ECO_RESULTS)/eco_final.def
VIEWS_ECO_GDS ?= $(ECO_RESULTS)/eco_final.gds
VIEWS_ECO_RC ?= $(KIT_UPDATE)/setRC.tcl
VIEWS_ECO_RULES ?= $(KIT_UPDATE)/rcx_patterns.rules

view_files = boaster_atc.gds boaster_atc.lef boaster_atc.v boaster_atc.spef \
  $(VIEWS_MODES:%=boaster_atc_%.sdc) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=boaster_atc_$(mode)_%.lib))

# A handed-off SDC must stand alone. The project's SDC sources a file of the machine, so any source
# command or absolute path left in the written copy fails.
sdc_stands_alone = { test -s $(1) && grep -q "^create_clock" $(1) || { echo "$(1) holds no clock"; exit 1; }; }; \
  if grep -nE '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"[])/[[:alnum:]_.]' $(1); then \
    echo "$(1) names a file of the machine"; exit 1; \
  fi

# each constraint command read, $(1), must reappear in the written copy, $(2)
sdc_keeps_commands = test -s $(1) && test -s $(2) || { echo "$(1) or $(2) is missing"; exit 1; }; \
  for command in $$(grep -oE '^[[:space:]]*(create|set)_[a-z_]+' $(1) | sort -u); do \
    grep -q "^$$command[[:space:]]" $(2) || { echo "$(2) drops $$command"; exit 1; }; \
  done

# each timing view names its own library, so that a top can load all of them together
liberty_names_itself = for lib in $(1)/boaster_atc_*_*.lib; do \
    grep -q "^library ($$(basename $$lib .lib))" $$lib || { echo "$$lib names another library"; exit 1; }; \
  done

# the 900 MHz grade is built on the kit update and has constraints of its own
VIEWS_900MHZ_DEF ?= $(grade_results)/6_final.def
VIEWS_900MHZ_GDS ?= $(grade_results)/6_final.gds

# revision B is an ECO on the eco layout and is extracted as the eco is; its hand-off is the tape-out
# database, run 36 with its spare cells
VIEWS_REVB_DEF ?= build/spares/results/revb_spares.def
VIEWS_REVB_GDS ?= build/spares/results/revb_spares.gds

# revision C changes the metal of revision B's tape-out database alone
VIEWS_REVC_DEF ?= build/revc/results/revc_final.def
VIEWS_REVC_GDS ?= build/revc/results/revc_final.gds

# hand-off of one database: $(1) name, $(2) DEF, $(3) GDS, $(4) layer RC, $(5) extraction rules, $(6) the
# constraints of each mode as constraints/NAME_MODE.sdc, by NAME
# The first session writes the SPEF that the later ones read, so func at SS comes first.
define write_views
	rm -rf $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/work/$(1)
	mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/work/$(1)
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(2) VIEWS_DIR=$(VIEWS_OUT)/$(1) VIEWS_WORK=$(VIEWS_OUT)/work/$(1) \
	      VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_RC=$(4) VIEWS_RULES=$(5) VIEWS_THREADS=$(VIEWS_THREADS) \
	      VIEWS_CONSTRAINTS=constraints/$(6) \
	      $(PNR_EXE) -exit -no_init flow/views.tcl \
	      > $(VIEWS_OUT)/work/$(1)/views_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_OUT)/work/$(1)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(3) $(VIEWS_OUT)/$(1)/boaster_atc.gds
	for file in $(view_files); do \
	  test -s $(VIEWS_OUT)/$(1)/$$file || { echo "$(VIEWS_OUT)/$(1)/$$file was not written"; exit 1; }; \
	done
	$(call liberty_names_itself,$(VIEWS_OUT)/$(1))
	for mode in $(VIEWS_MODES); do \
	  $(call sdc_stands_alone,$(VIEWS_OUT)/$(1)/boaster_atc_$$mode.sdc); \
	  $(call sdc_keeps_commands,$(VIEWS_OUT)/work/$(1)/constraints_$${mode}_SS.sdc,$(VIEWS_OUT)/$(1)/boaster_atc_$$mode.sdc); \
	done
endef

.PHONY: views views-frozen views-eco views-900mhz views-revb views-revc views-wide views-check-bad

# The four hand-offs. The eco keeps the outline and pins and the 900 MHz grade keeps them from the
# 850 MHz layout, so the abstracts may differ in obstructions only. The comparison must then refuse an
# abstract with one pin moved. The wide derivative has an outline and pins of its own, which its
# floorplan check holds. Revisions B and C (runs 37 and 41) have views-revb and views-revc, which run
# at commit 4054747.
views: views-frozen views-eco views-900mhz views-wide
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/eco/boaster_atc.lef
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/900mhz/boaster_atc.lef
	$(MAKE) --no-print-directory views-check-bad

views-frozen: $(VIEWS_FROZEN_GDS) $(VIEWS_FROZEN_DEF) flow/views.tcl
	$(call write_views,frozen,$(VIEWS_FROZEN_DEF),$(VIEWS_FROZEN_GDS),$(VIEWS_FROZEN_RC),$(VIEWS_FROZEN_RULES),boaster_atc)

views-eco: $(VIEWS_ECO_GDS) $(VIEWS_ECO_DEF) $(KIT_UPDATE)/banned_cells.txt flow/views.tcl
	$(call write_views,eco,$(VIEWS_ECO_DEF),$(VIEWS_ECO_GDS),$(VIEWS_ECO_RC),$(VIEWS_ECO_RULES),boaster_atc)

views-900mhz: $(VIEWS_900MHZ_GDS) $(VIEWS_900MHZ_DEF) $(KIT_UPDATE)/banned_cells.txt flow/views.tcl
	$(call write_views,900mhz,$(VIEWS_900MHZ_DEF),$(VIEWS_900MHZ_GDS),$(VIEWS_ECO_RC),$(VIEWS_ECO_RULES),boaster_atc_900mhz)

views-revb: $(VIEWS_REVB_GDS) $(VIEWS_REVB_DEF) $(KIT_UPDATE)/banned_cells.txt flow/views.tcl
	$(call write_views,revb,$(VIEWS_REVB_DEF),$(VIEWS_REVB_GDS),$(VIEWS_ECO_RC),$(VIEWS_ECO_RULES),boaster_atc)

views-revc: $(VIEWS_REVC_GDS) $(VIEWS_REVC_DEF) $(KIT_UPDATE)/banned_cells.txt flow/views.tcl
	$(call write_views,revc,$(VIEWS_REVC_DEF),$(VIEWS_REVC_GDS),$(VIEWS_ECO_RC),$(VIEWS_ECO_RULES),boaster_atc)

# Bad inputs, each of which must be refused: a copy of the frozen abstract with one pin moved, the
# constraints of each mode as read, a written SDC less its derates, and a slow view under a fast name.
views-check-bad:
	rm -rf $(VIEWS_OUT)/bad
	mkdir -p $(VIEWS_OUT)/bad/liberty
	tclsh tests/cases/abstract_pin_moved.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/bad/pin_moved.lef \
	  > $(VIEWS_OUT)/bad/pin_moved.txt
	cat $(VIEWS_OUT)/bad/pin_moved.txt
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/bad/pin_moved.lef \
	  > $(VIEWS_OUT)/bad/compare.log; test $$? -ne 0
	grep -F "FAIL pin $$(cut -d' ' -f2 $(VIEWS_OUT)/bad/pin_moved.txt) differs" $(VIEWS_OUT)/bad/compare.log
	for mode in $(VIEWS_MODES); do \
	  ( $(call sdc_stands_alone,$(VIEWS_OUT)/work/frozen/constraints_$${mode}_SS.sdc) ) > $(VIEWS_OUT)/bad/sdc_$$mode.log 2>&1; \
	  test $$? -ne 0 || exit 1; \
	  grep "names a file of the machine" $(VIEWS_OUT)/bad/sdc_$$mode.log || exit 1; \
	done
	grep -v "^set_timing_derate" $(VIEWS_OUT)/frozen/boaster_atc_func.sdc > $(VIEWS_OUT)/bad/no_derate.sdc
	( $(call sdc_keeps_commands,$(VIEWS_OUT)/work/frozen/constraints_func_SS.sdc,$(VIEWS_OUT)/bad/no_derate.sdc) ) \
	  > $(VIEWS_OUT)/bad/commands.log 2>&1; test $$? -ne 0
	grep "drops set_timing_derate" $(VIEWS_OUT)/bad/commands.log
	cp $(VIEWS_OUT)/frozen/boaster_atc_func_SS.lib $(VIEWS_OUT)/bad/liberty/boaster_atc_func_FF.lib
	( $(call liberty_names_itself,$(VIEWS_OUT)/bad/liberty) ) > $(VIEWS_OUT)/bad/liberty.log 2>&1; test $$? -ne 0
	grep "names another library" $(VIEWS_OUT)/bad/liberty.log
