set stage 4_place
set input $::env(REVB_DB)/3_patch.odb
source eco/revb/setup.tcl

set before [snapshot]
set seeds [dict create]
foreach inst [new_cells] {
  dict set seeds [$inst getName] [$inst getLocation]
}
legalize_new $::env(ECO_MAX_DISPLACEMENT)

# only new cells moved
set changes [compare $before]
set moved_start [lmap name [dict get $changes moved] {
  if {[dict exists $seeds $name] || [dict exists $free_cells $name]} continue
  set name
}]
set changed_start [concat $moved_start [start_cells_changed]]
if {[llength $changed_start]} {
  error "legalization moved start cells: [lrange $changed_start 0 9]"
}
set moved_free [lmap name [dict get $changes moved] {
  if {![dict exists $free_cells $name]} continue
  set name
}]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set total 0.0
set largest 0.0
dict for {name seed} $seeds {
  lassign $seed seed_x seed_y
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
record [format "new cells legalized: %d, moved from their seed by %.2f um on average and %.2f um at most" \
  [dict size $seeds] [expr {$total / max(1, [dict size $seeds])}] $largest]
record "start cells moved: [llength $moved_free] of [dict size $free_cells] freed for the resized BUFx3"

set nets [lsort -unique [concat [read_nets $revb_db/3_patch.nets] [dict get $changes nets]]]
record "nets with changed pins or moved cells: [llength $nets]"
write_nets $revb_db/4_place.nets $nets

estimate_parasitics -placement
report_slack "placed"

write_db $revb_db/4_place.odb
record_run_time
