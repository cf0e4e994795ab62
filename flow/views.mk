VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 2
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

view_files = boaster_atc.gds boaster_atc.lef boaster_atc.v boaster_atc.spef boaster_atc.sdc \
  $(VIEWS_CORNERS:%=boaster_atc_%.lib)

# A handed-off SDC must stand alone. The project's SDC sources a file of the machine, so any source
# command or absolute path left in the written copy fails.
sdc_stands_alone = { test -s $(1) && grep -q "^create_clock" $(1) || { echo "$(1) holds no clock"; exit 1; }; }; \
  if grep -nE '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"[])/[[:alnum:]_.]' $(1); then \
    echo "$(1) names a file of the machine"; exit 1; \
  fi

# hand-off of one database: $(1) name, $(2) DEF, $(3) GDS, $(4) layer RC, $(5) extraction rules
define write_views
	rm -rf $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/work/$(1)
	mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/work/$(1)
	for corner in $(VIEWS_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(2) VIEWS_DIR=$(VIEWS_OUT)/$(1) VIEWS_WORK=$(VIEWS_OUT)/work/$(1) \
	    VIEWS_CORNER=$$corner VIEWS_RC=$(4) VIEWS_RULES=$(5) VIEWS_THREADS=$(VIEWS_THREADS) \
	    openroad -exit -no_init flow/views.tcl \
	    > $(VIEWS_OUT)/work/$(1)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/work/$(1)/views_$$corner.log; exit 1; }; \
	done
	cp $(3) $(VIEWS_OUT)/$(1)/boaster_atc.gds
	for file in $(view_files); do \
	  test -s $(VIEWS_OUT)/$(1)/$$file || { echo "$(VIEWS_OUT)/$(1)/$$file was not written"; exit 1; }; \
	done
	$(call sdc_stands_alone,$(VIEWS_OUT)/$(1)/boaster_atc.sdc)
endef

.PHONY: views views-frozen views-eco views-check-bad

# both hand-offs; the eco keeps the outline and pins, so the two abstracts may differ in obstructions only
views: views-frozen views-eco
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/eco/boaster_atc.lef

views-frozen: $(VIEWS_FROZEN_GDS) $(VIEWS_FROZEN_DEF) flow/views.tcl
	$(call write_views,frozen,$(VIEWS_FROZEN_DEF),$(VIEWS_FROZEN_GDS),$(VIEWS_FROZEN_RC),$(VIEWS_FROZEN_RULES))

views-eco: $(VIEWS_ECO_GDS) $(VIEWS_ECO_DEF) $(KIT_UPDATE)/banned_cells.txt flow/views.tcl
	$(call write_views,eco,$(VIEWS_ECO_DEF),$(VIEWS_ECO_GDS),$(VIEWS_ECO_RC),$(VIEWS_ECO_RULES))

# a copy of the frozen abstract with one pin moved, and the SDC as read, must both be refused
views-check-bad:
	mkdir -p $(VIEWS_OUT)/bad
	tclsh tests/cases/abstract_pin_moved.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/bad/pin_moved.lef \
	  > $(VIEWS_OUT)/bad/pin_moved.txt
	cat $(VIEWS_OUT)/bad/pin_moved.txt
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/frozen/boaster_atc.lef $(VIEWS_OUT)/bad/pin_moved.lef \
	  > $(VIEWS_OUT)/bad/compare.log; test $$? -ne 0
	grep -F "FAIL pin $$(cut -d' ' -f2 $(VIEWS_OUT)/bad/pin_moved.txt) differs" $(VIEWS_OUT)/bad/compare.log
	( $(call sdc_stands_alone,$(VIEWS_OUT)/work/frozen/constraints_SS.sdc) ) > $(VIEWS_OUT)/bad/sdc.log 2>&1; \
	  test $$? -ne 0
	grep "names a file of the machine" $(VIEWS_OUT)/bad/sdc.log
