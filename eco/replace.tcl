set stage 2_replace
set input $::env(ECO_OUT)/1_prepare.odb
source eco/setup.tcl

# smallest allowed cell of each family
# The derivation's record lists every family of a Vt by rising drive, for example
# "RVT buffers: HB1xp67 9.57, HB2xp67 9.58, ..., BUFx4 1.61, ... kohm at SS, banned ...".
set vt_suffix [dict create RVT R LVT L SLVT SL]
set target [dict create]
set family_of [dict create]
set channel [open $kit_update/kit_update.log]
while {[gets $channel line] >= 0} {
  if {![regexp {^(S?[RL]VT) ([^:]+): (.*) kohm at SS, banned } $line -> vt family drives]} {
    continue
  }
  set cells [lmap {cell resistance} [string map {, {}} $drives] {
    string cat $cell _ASAP7_75t_ [dict get $vt_suffix $vt]
  }]
  set allowed {}
  foreach cell $cells {
    set barred [expr {[lsearch -exact $banned_cells $cell] >= 0 || [[ord::get_db] findMaster $cell] eq "NULL"}]
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $cell]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend allowed $cell
    }
  }
  foreach cell $cells {
    dict set family_of $cell $family
    dict set target $cell [lindex $allowed 0]
  }
}
close $channel
if {![dict size $target]} {
  error "no cell families in $kit_update/kit_update.log"
}

set before [snapshot]

# hold buffers
# Hold repair names its buffers hold<n>. A banned one is taken out and its loads go back onto its input net,
# and hold is repaired again later with allowed cells.
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $banned_cells $master] >= 0 && [string match hold* [$inst getName]]
      && [dict exists $family_of $master] && [dict get $family_of $master] eq "buffers"} {
    lappend hold_buffers [$inst getName]
  }
}
record "banned hold buffers: [llength $hold_buffers]"
# remove_buffers without instances would take out every buffer of the design
if {[llength $hold_buffers]} {
  remove_buffers [get_cells $hold_buffers]
}

# every other banned instance
set resized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $banned_cells $master] < 0} {
    continue
  }
  if {![dict exists $target $master] || [dict get $target $master] eq ""} {
    error "no allowed cell of the family of $master for [$inst getName]"
  }
  replace_cell [$inst getName] [dict get $target $master]
  lappend resized [$inst getName]
  dict incr resize_count "$master -> [dict get $target $master]"
}
if {[info exists resize_count]} {
  dict for {change count} $resize_count {
    record "resized $change: $count"
  }
}

# resized cells keep their origin, the neighbours they overlap give way
lassign [release_overlaps $resized] released moved_resized
record "FIRM neighbours released: [llength $released]"
record "resized cells that could not keep their origin: [llength $moved_resized]"
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach name [concat $released $moved_resized] {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement

set changes [compare $before]
record "hold buffers removed: [llength [dict get $changes removed]]"
record "cells resized: [llength [dict get $changes resized]]"
record "cells moved: [llength [dict get $changes moved]]"
record "nets with changed pins: [llength [dict get $changes nets]]"
write_nets $eco_out/2_replace.nets [dict get $changes nets]
report_moved

set left [banned_instances]
if {[dict size $left]} {
  record "banned instances left: $left"
  error "banned instances are left after replacement"
}
record "banned instances left: 0"

write_db $eco_out/2_replace.odb
