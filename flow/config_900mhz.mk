# The 900 MHz speed grade: the 850 MHz flow with the settings below, each with its reason. Three more
# are given on make's command line by flow/grade.mk: the dont-use list (DONT_USE_CELLS), which the
# platform sets after this file is read, with both readings of the kit update's ban; the platform
# folder (PLATFORM_DIR), a copy with the kit update's raised layer RC and extraction rules, which the
# flow reads from there; and the 850 MHz pin placement (PINS_FROM).
include $(dir $(DESIGN_CONFIG))config.mk

# a 1.111 ns clk, with every port delay and the uncertainty kept in picoseconds
export SDC_FILE = $(PROJECT_HOME)/constraints/boaster_atc_900mhz_func.sdc
export CLOCK_SDC_FILE = $(PROJECT_HOME)/constraints/boaster_atc_900mhz_func.sdc

# the outline, core, macros and pins of the 850 MHz layout, so that the grade drops into its place at
# the top; the macros follow from the core, and the starting utilization is reported, not set
export FLOORPLAN_DIE_AREA = 0 0 209.358 149.580
export FLOORPLAN_CORE_AREA = 4.320 4.320 205.038 145.260
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_kept.tcl
export PINS_FROM
