include scripts/stamps.mk
include tools/tools.mk

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk

flow_work := $(abspath $(FLOW_WORK))
flow_results := $(flow_work)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
flow_logs := $(flow_work)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
flow_reports := $(flow_work)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
flow_objects := $(flow_work)/objects/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)

# the platform resets DONT_USE_CELLS, so it is given on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# A speed grade gives its constraints and limits, the platform settings that its configuration cannot
# set (FLOW_ARGS), the files outside the flow that its layout starts from (FLOW_INPUTS), and those
# that its clock tree stage reads besides (FLOW_CTS_INPUTS).
FLOW_SDC ?= constraints/boaster_atc_func.sdc
FLOW_LIMITS ?= signoff/boaster_atc.limits.toml
FLOW_ARGS ?=
FLOW_INPUTS ?=
FLOW_CTS_INPUTS ?=
# a layout whose outline, core, macros and pins the floorplan check holds this one to
FLOW_REFERENCE_DEF ?=

# The flow's own make compares the dates of the hook scripts that its stages list (pins, macro
# placement, taps, power grid), so every committed input is given to it as old and the stamps below
# decide what is redone.
ORFS = $(MAKE) --no-print-directory -C $(flow_work) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(flow_work) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" $(FLOW_ARGS) \
  -o $(flow_results)/1_2_yosys.v -o $(flow_results)/1_2_yosys.sdc $(addprefix -o ,$(abspath $(flow_committed)))

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
  FLOW_CONFIG=$(FLOW_CONFIG) SDC_FILE=$(FLOW_SDC) LIMITS=$(FLOW_LIMITS) REFERENCE_DEF=$(FLOW_REFERENCE_DEF)

# scripts up to placement; a change in the later stages keeps the placement
place_scripts := $(addprefix flow/,floorplan.tcl scan_swap.tcl pins.tcl macro_place.tcl place_bank.tcl tapcell.tcl pdn.tcl \
  pdn_neck.tcl scan_stitch.tcl report_placed.tcl)

# a new netlist starts the layout afresh
$(flow_results)/1_2_yosys.v: $(call stamped,$(flow_work)/stamps/place.sha256,$(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_CONFIG) \
  $(place_scripts) $(FLOW_INPUTS))
	rm -rf $(flow_results) $(flow_logs) $(flow_reports) $(flow_objects)
	mkdir -p $(flow_results)
	cp $(SYNTH_SDC) $(flow_results)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

.PHONY: floorplan place ci-place cts route final layout check-floorplan check-floorplan-bad flow-clean

floorplan: $(flow_results)/1_2_yosys.v
	$(ORFS) $(flow_results)/2_floorplan.odb
	$(FLOW_ENV) LAYOUT_DB=$(flow_results)/2_floorplan.odb $(PNR_EXE) -exit flow/export.tcl

# through global placement, then the checks that CI holds the layout to
ci-place: $(flow_results)/1_2_yosys.v
	$(ORFS) $(flow_results)/3_3_place_gp.odb
	$(FLOW_ENV) LAYOUT_DB=$(flow_results)/3_3_place_gp.odb $(PNR_EXE) -exit flow/export.tcl
	$(FLOW_ENV) LAYOUT_DEF=$(flow_results)/3_3_place_gp.def openroad -exit -no_init flow/ci_checks.tcl
	$(FLOW_ENV) LAYOUT_DEF=$(flow_results)/3_3_place_gp.def openroad -exit -no_init scripts/check_floorplan.tcl
	tclsh scripts/slvt_share.tcl $(flow_results)/3_3_place_gp.def

# every stage also as DEF, which the open tools and the sign-off read
place: ci-place
	$(ORFS) $(flow_results)/3_place.odb $(flow_results)/3_place.sdc
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan 3_1_place_gp_skip_io \
	  3_2_place_iop 3_4_place_resized 3_place; do \
	  $(FLOW_ENV) LAYOUT_DB=$(flow_results)/$$stage.odb $(PNR_EXE) -exit flow/export.tcl > $(flow_logs)/$$stage.export.log || exit 1; \
	done
	tclsh scripts/slvt_share.tcl $(flow_results)/3_place.def
	$(FLOW_ENV) LAYOUT_DEF=$(flow_results)/3_place.def LAYOUT_IMAGE=$(flow_work)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# the later stages rebuild from the placement when their own scripts change
$(flow_results)/3_place.def: $(flow_results)/1_2_yosys.v
	$(MAKE) --no-print-directory -f flow/flow.mk place

cts_scripts := flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_order.tcl flow/report_clocks.tcl $(SYNTH_SDC)
route_scripts := flow/route_prepare.tcl flow/route_finish.tcl
final_scripts := flow/final_prepare.tcl flow/report_final.tcl flow/report_clocks.tcl
flow_committed = $(sort $(call committed,$(SYNTH_SDC) $(FLOW_CONFIG) $(place_scripts) $(FLOW_INPUTS) $(cts_scripts) \
  $(FLOW_CTS_INPUTS) $(route_scripts) $(final_scripts)))

cts: $(flow_results)/4_cts.def

$(flow_results)/4_cts.def: $(call stamped,$(flow_work)/stamps/cts.sha256,$(flow_results)/3_place.def $(cts_scripts) \
  $(FLOW_CTS_INPUTS))
	$(ORFS) do-cts
	$(FLOW_ENV) LAYOUT_DB=$(flow_results)/4_cts.odb $(PNR_EXE) -exit flow/export.tcl > $(flow_logs)/4_cts.export.log

route: $(flow_results)/5_route.def

$(flow_results)/5_route.def: $(call stamped,$(flow_work)/stamps/route.sha256,$(flow_results)/4_cts.def $(route_scripts))
	$(ORFS) do-route
	for stage in 5_1_grt 5_2_route 5_route; do \
	  $(FLOW_ENV) LAYOUT_DB=$(flow_results)/$$stage.odb $(PNR_EXE) -exit flow/export.tcl > $(flow_logs)/$$stage.export.log || exit 1; \
	done

# final database, DEF, netlist and GDS, and the picture of the layout
final: $(flow_results)/6_final.gds

$(flow_results)/6_final.gds: $(call stamped,$(flow_work)/stamps/final.sha256,$(flow_results)/5_route.def $(final_scripts))
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(FLOW_ENV) LAYOUT_DEF=$(flow_results)/6_final.def LAYOUT_IMAGE=$(flow_work)/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	convert $(flow_work)/final.png -colors 24 $(flow_work)/final.png

layout: final

check-floorplan:
	$(FLOW_ENV) LAYOUT_DEF=$(flow_results)/3_3_place_gp.def openroad -exit -no_init scripts/check_floorplan.tcl

# the check has to reject a configuration that routes signals above the limit
check-floorplan-bad:
	$(FLOW_ENV) FLOW_CONFIG=tests/cases/check_floorplan_bad_layers.mk LAYOUT_DEF=$(flow_results)/3_3_place_gp.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(flow_reports)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	grep "FAIL signals may be routed on M8" $(flow_reports)/check_floorplan_bad.log

flow-clean:
	rm -rf $(flow_results) $(flow_logs) $(flow_reports) $(flow_objects)
