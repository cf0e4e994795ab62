set stage 1_place
set input $::env(SPARES_START).odb
source eco/spares/setup.tcl

# fillers
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    incr fillers
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    error "filler [$inst getName] is left after remove_fillers"
  }
}
record "fillers removed: $fillers"

# start cells
set channel [open $spares_db/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} {
    error "run 36 already holds the spare [$inst getName]"
  }
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $channel

# run 36 is final, so only its own cells are to be reached and no sites are kept for later cells
set spare_reach_points {}
set spare_keepouts {}
source eco/spares/plan.tcl

# start cells where run 36 left them
set moved {}
foreach line [read_list $spares_db/start_cells.txt] {
  lassign $line name master x y orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
      || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    lappend moved $name
  }
}
record "start cells moved or changed: [llength $moved]"
if {[llength $moved]} {
  error "legalization changed start cells: [lrange $moved 0 9]"
}

record_clusters [llength $logic]

write_nets $spares_db/tie_nets.txt [lmap net $tie_nets {$net getName}]
write_db $spares_db/1_place.odb
record_run_time
