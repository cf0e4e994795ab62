set stage 4_repair
set input $::env(ECO_OUT)/3_global_route.odb
source eco/setup.tcl

# port budgets from the clock arrivals with parasitics, then the SRAM hold guard
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
read_constraints
source flow/route_prepare.tcl

# slew, capacitance and fanout first, then hold at FF and setup at SS
global_route -start_incremental
repair_round
global_route -end_incremental

estimate_parasitics -global_routing
read_constraints
source flow/route_prepare.tcl
report_slack "after repair"
report_moved

write_db $eco_out/4_repair.odb
