set stage 6_check_repair
set input $::env(ECO_OUT)/5_detailed_route.odb
source eco/setup.tcl

# one more round on the extracted parasitics, routed incrementally
read_spef $eco_out/5_detailed_route.spef
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_prepare.tcl
global_route -start_incremental
repair_round
global_route -end_incremental
route_changed $eco_out/reports/6_route_drc.txt
report_moved

write_db $eco_out/6_check_repair.odb
write_def $eco_out/6_check_repair.def
