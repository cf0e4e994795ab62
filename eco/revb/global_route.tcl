set stage 5_global_route
set input $::env(REVB_DB)/4_place.odb
source eco/revb/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_prepare.tcl

# only the changed nets are routed again
set nets [read_nets $revb_db/4_place.nets]
global_route -start_incremental
set destroyed [destroy_wires $nets]
global_route -end_incremental
record "nets routed again: [llength $nets], $destroyed of them with their old wires removed"

check_guides $nets

# slack with global-route parasitics under the raised layer rc; the port budgets are read again with them
estimate_parasitics -global_routing
read_constraints
source flow/route_prepare.tcl
report_slack "global route"
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $eco_out/reports/5_setup_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $eco_out/reports/5_hold_paths.txt

write_db $revb_db/5_global_route.odb
record_run_time
