# The wide derivative: revision C's netlist on the updated kit in a slot twice as wide as it is tall,
# the 850 MHz flow with the settings below. The dont-use list with both readings of the ban and the
# platform copy with the raised layer RC are given on make's command line by flow/wide.mk.
include $(dir $(DESIGN_CONFIG))config.mk

# 2:1 outline of 31,255 um2, the core on the row and site grid inside the ring margin
export FLOORPLAN_PLAN = wide
export FLOORPLAN_ASPECT = 2.0
export FLOORPLAN_DIE_AREA = 0 0 250.020 125.010
export FLOORPLAN_CORE_AREA = 4.320 4.320 245.700 120.690

# every data port on the south edge, APB, clock, reset and scan on the west edge
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins_wide.tcl
export PIN_EDGE_END = 2.0
# four M5 tracks a pin holds 5.2 pins per um on the east half of the south edge
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# one bank row along the north edge, the park SRAM in the north-east corner
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_wide.tcl
export POST_PDN_TCL =

# spare cells
# clock_prepare.tcl places them as the clock tree stage starts. The 9 by 5 grid (26.8 by 23.3 um) puts
# every site within 17.8 um of a grid point and drops the 14 points over the bank row. The four pin
# channel ends and seven clusters for cells and row sites beyond 18 um, in the clock rows and along
# the edges, bring the count to 42 clusters, about 1% of the logic cells once the tree is built.
export SPARES_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARES_GRID = 9 5
export SPARES_SNAP = 8
export SPARES_PLAN_REACH = 18
export SPARES_WINDOW = 8
export SPARES_SEARCH = 8
export SPARES_MAX_DISPLACEMENT = 10
# Each bank clock buffer goes on the first clock row, 2.5 um above its pin and within a tap's width
# of it, so 3 um around the pin covers it.
export SPARES_CLOCK_KEEPOUT = 3
