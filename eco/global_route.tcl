set stage 3_global_route
set input $::env(ECO_OUT)/2_replace.odb
source eco/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_prepare.tcl

# only the nets whose pins changed or moved are routed again
set nets [read_nets $eco_out/2_replace.nets]
global_route -start_incremental
record "wires removed for rerouting: [destroy_wires $nets] of [llength $nets] changed nets"
global_route -end_incremental

# Slack under the raised layer rc with global-route parasitics. The port budgets count from the mean
# clock arrival at the time the constraints are read, so they are read again with the parasitics in
# place, and the SRAM hold guard after them.
estimate_parasitics -global_routing
read_constraints
source flow/route_prepare.tcl
report_slack "global route"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $eco_out/reports/3_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $eco_out/reports/3_hold_paths.txt

write_db $eco_out/3_global_route.odb
