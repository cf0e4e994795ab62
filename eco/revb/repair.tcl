set stage 6_repair
set input $::env(REVB_DB)/5_global_route.odb
source eco/revb/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
read_constraints
source flow/route_prepare.tcl

global_route -start_incremental
set changes [repair_new [read_nets $revb_db/4_place.nets]]
global_route -end_incremental
set nets [lsort -unique [concat [read_nets $revb_db/4_place.nets] [dict get $changes nets]]]
check_guides $nets
write_nets $revb_db/6_repair.nets $nets

estimate_parasitics -global_routing
read_constraints
source flow/route_prepare.tcl
report_slack "after repair"
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $eco_out/reports/6_setup_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $eco_out/reports/6_hold_paths.txt

write_db $revb_db/6_repair.odb
record_run_time
