set stage 8_check_repair
set input $::env(REVB_DB)/7_detailed_route.odb
source eco/revb/setup.tcl

# one more round on the extracted parasitics, routed incrementally
read_spef $revb_db/7_detailed_route.spef
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_prepare.tcl
global_route -start_incremental
set changes [repair_new [read_nets $revb_db/6_repair.nets]]
global_route -end_incremental
check_guides [dict get $changes nets]
route_changed $eco_out/reports/8_route_drc.txt

write_db $revb_db/8_check_repair.odb
write_def $revb_db/8_check_repair.def
record_run_time
