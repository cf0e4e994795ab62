set stage 5_detailed_route
set input $::env(ECO_OUT)/4_repair.odb
source eco/setup.tcl

route_changed $eco_out/reports/5_route_drc.txt

write_db $eco_out/5_detailed_route.odb
write_def $eco_out/5_detailed_route.def
