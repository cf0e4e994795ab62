set stage 2_route
set input $::env(SPARES_DB)/1_place.odb
source eco/spares/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_prepare.tcl

# global route of the tie nets alone
set nets [read_list $spares_db/tie_nets.txt]
global_route -start_incremental
global_route -end_incremental
set unguided [lmap name $nets {
  if {[llength [[$block findNet $name] getGuides]]} continue
  set name
}]
record "tie nets: [llength $nets], without guides after the global route: [llength $unguided]"
if {[llength $unguided]} {
  error "the global route left tie nets without guides: [lrange $unguided 0 9]"
}
write_db $spares_db/2_global_route.odb

route_changed $eco_out/reports/2_route_drc.txt
set open {}
foreach name $nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
record "tie nets without wires after the detailed route: [llength $open]"
if {[llength $open]} {
  error "the detailed route left tie nets open: [lrange $open 0 9]"
}
write_db $spares_db/3_detailed_route.odb
record_run_time
