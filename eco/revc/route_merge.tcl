set stage 4_merge
source eco/revc/route_setup.tcl

# The patched database is read where it was given, since its DEF loses the LOCKED status and the
# dont_touch of cells and nets.
set input [expr {$::env(REVC_ROUTE_ODB) ne "" ? $::env(REVC_ROUTE_ODB) : $::env(REVC_ROUTE_START_DEF)}]
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_libraries
  read_def $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
record "$stage: [file tail $input]"

set changed [read_names $::env(REVC_ROUTE_NETS)]
set is_changed [dict create]
foreach name $changed {
  dict set is_changed $name 1
}

# the held wiring of the patched design against the special wiring that the router worked around
set held [held_shapes $is_changed]
set channel [open $route_work/held_shapes.txt]
set seen [split [string trimright [read $channel] \n] \n]
close $channel
record "held shapes: [llength $held] in the patched design, [llength $seen] in the routed scratch design"
if {$held ne $seen} {
  set first [lindex [lmap line $held other $seen {if {$line eq $other} continue; list $line $other}] 0]
  error "the scratch design did not hold the patched wiring; first difference: $first"
}

# the changed nets' new wiring, in place of all their old wiring
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set count [encode_routing $route_work/routing.txt]

set open {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
record "new wiring: $count changed nets, [llength $open] with pins but without wire"

proc root {parents group} {
  upvar $parents parent
  while {$parent($group) != $group} {
    set group $parent($group)
  }
  return $group
}

# Every pin of a changed net must be reached through its own metal. Boxes that touch on a layer are
# joined, and so are the layers of one via and the shapes of one pin.
proc is_connected {net} {
  set terminals {}
  set pieces {}
  set group 0
  foreach iterm [$net getITerms] {
    lappend terminals [incr group]
    set transform [[$iterm getInst] getTransform]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend pieces [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $group]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [incr group]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      }
    }
  }
  set boxes [wire_boxes $net $group]
  lappend pieces {*}$boxes
  set group [expr {[llength $boxes] ? [lindex $boxes end end] : $group}]
  for {set index 1} {$index <= $group} {incr index} {
    set parent($index) $index
  }
  foreach first $pieces {
    lassign $first layer x1 y1 x2 y2 first_group
    foreach second $pieces {
      lassign $second other_layer other_x1 other_y1 other_x2 other_y2 second_group
      if {$layer eq $other_layer && $first_group != $second_group && $x1 <= $other_x2 && $other_x1 <= $x2
          && $y1 <= $other_y2 && $other_y1 <= $y2} {
        set parent([root parent $first_group]) [root parent $second_group]
      }
    }
  }
  expr {[llength [lsort -unique [lmap terminal $terminals {root parent $terminal}]]] <= 1}
}

set opens [lmap name $changed {
  if {[is_connected [$block findNet $name]]} continue
  set name
}]
record "pins not reached by the metal of their net: [llength $opens] changed nets"

set report $route_out/reports/4_merge_drc.txt
drt::check_drc -output_file $report
set channel [open $report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
record "design rule markers, whole design: $markers"

# The router keeps the clock roots' non-default spacing, since they stay regular in the scratch design.
# Here a new box must keep the layer's own spacing from the roots' wires widened by what the rule adds.
set keepouts [dict create]
set channel [open $route_work/keepouts.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 5} {
    dict lappend keepouts [lindex $line 0] [lrange $line 1 4]
  }
}
close $channel
set near 0
foreach name $changed {
  foreach box [wire_boxes [$block findNet $name] 0] {
    lassign $box layer x_min y_min x_max y_max
    if {![dict exists $keepouts $layer]} {
      continue
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach keepout [dict get $keepouts $layer] {
      lassign $keepout x1 y1 x2 y2
      set gap_x [expr {max($x1 - $x_max, $x_min - $x2, 0)}]
      set gap_y [expr {max($y1 - $y_max, $y_min - $y2, 0)}]
      if {hypot($gap_x, $gap_y) < $spacing} {
        incr near
      }
    }
  }
}
record "new boxes inside the clock roots' non-default spacing: $near"

if {[llength $open] || [llength $opens] || $markers || $near} {
  error "the merged design is not clean, see $::stage.rpt"
}

write_db $::env(REVC_ROUTE_MERGED).odb
write_def $::env(REVC_ROUTE_MERGED).def
record_run_time
