export DESIGN_NAME = boaster_atc
export DESIGN_NICKNAME = boaster_atc
export PLATFORM = asap7

PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_HOME)/flow

# netlist and libraries
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/synth/boaster_atc.v
export SDC_FILE = $(PROJECT_HOME)/constraints/boaster_atc_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.56
export FLOORPLAN_ASPECT = 1.4
# the margin holds the M8 and M9 ring, a micron clear of the outer rails
export FLOORPLAN_MARGIN = 4.32
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
# 15 um of rows west of the banks, plus the halo
export FLOORPLAN_WEST_COLUMN = 17
export FLOORPLAN_PIN_CHANNEL = 10
export FLOORPLAN_PAIR_GAP = 2
export FLOORPLAN_PARK_GAP = 4
# the halo and four rows between each bank row and the core edge, for the bank clock buffers; the
# row cut drops a strip of two or three
export FLOORPLAN_CLOCK_ROWS = 3.24
export MACRO_HALO = 2

# taps
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export TAP_ROW_MIN_WIDTH = 14

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_neck.tcl
export PDN_RING_WIDTH = 0.8 0.8
export PDN_RING_SPACING = 0.5 0.5
export PDN_RING_OFFSET = 1.0 1.0
export PDN_M9_WIDTH = 0.4
export PDN_M9_SPACING = 5.0
export PDN_M9_PITCH = 10.8
export PDN_M9_OFFSET = 2.0
export PDN_V8_CUT_PITCH = 0.114
export PDN_SRAM_M5_SPACING = 2.04
export PDN_SRAM_M5_PITCH = 4.32
# Each M5 to M8 stack over an SRAM carries an M6 pad as tall as the M8 strap is wide, and M6 is the
# only horizontal layer over a macro, so the M8 straps are narrow and as sparse as the M9 straps
export PDN_SRAM_M8_WIDTH = 0.4
export PDN_SRAM_M8_SPACING = 5.0
export PDN_SRAM_M8_PITCH = 10.8
export PDN_STACK_CUT_PITCH = 0.114

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_BAND = 4.32
export SCAN_ASYNC_PORTS = rst_n apb_presetn
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/report_placed.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
export CLOCK_REPORT_TCL = $(FLOW_SCRIPTS)/report_clocks.tcl
export SCAN_ORDER_TCL = $(FLOW_SCRIPTS)/scan_order.tcl
export BANK_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_SL
# Aims for the gate sizes and the nets between tree cells, on placement estimates at the slow corner.
# They sit well under the 60 ps limit, which the extracted tree must meet after the kit update too.
export CLOCK_GATE_SLEW = 30
export CLOCK_NET_SLEW = 35
# The tracker's gated branches spread over 110 by 80 um, and a single root buffer behind each gate
# drove them at up to 83 ps. No wire of the tree may run further than this between two of its cells.
export CLOCK_BUFFER_DISTANCE = 55
export CLOCK_SDC_FILE = $(PROJECT_HOME)/constraints/boaster_atc_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -distance_between_buffers $(CLOCK_BUFFER_DISTANCE) $(CTS_TOOL_ARGS)
# the flow's hold slack read 2.4 ps above the sign-off's at the fast corner, so the margin over the
# hold uncertainty is twice that; the SRAM inputs get more at global route (flow/route_prepare.tcl)
export HOLD_SLACK_MARGIN = 5
export BANK_HOLD_GUARD = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_finish.tcl

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/report_final.tcl
