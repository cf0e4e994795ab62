set revb_db $::env(REVB_DB)
file mkdir $revb_db
set stage_started [clock seconds]
source eco/setup.tcl

proc record_run_time {} {
  record "run time: [expr {[clock seconds] - $::stage_started}] s"
}

# odb keeps the brackets of an escaped Verilog name escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc is_register_master {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master
}

# the cells of the start database, as the patch stage found them
proc read_start {} {
  set channel [open $::revb_db/start_cells.txt]
  set start [dict create]
  while {[gets $channel line] >= 0} {
    lassign $line name master x y orient status
    dict set start $name [list $master $x $y $orient $status]
  }
  close $channel
  return $start
}

proc read_list {path} {
  set channel [open $path]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

# cells that the change added, by the patch and by repair
proc new_cells {} {
  set start [read_start]
  lmap inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    set inst
  }
}

# Start cells are LOCKED around legalization, so only the new cells move. Run 32's own statuses are
# put back afterwards.
proc legalize_new {max_displacement} {
  set start [read_start]
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]] && ![dict exists $::free_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [lindex [dict get $start $name] 4]
    }
  }
  check_placement
}

# start cells that moved, changed master or are gone
proc start_cells_changed {} {
  set changed {}
  dict for {name cell} [read_start] {
    lassign $cell master x y orient
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      if {$name ni $::removed_cells} {
        lappend changed "$name removed"
      }
      continue
    }
    if {[[$inst getMaster] getName] ne $master && ![dict exists $::resized_cells $name]} {
      lappend changed $name
    } elseif {([$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient)
        && ![dict exists $::free_cells $name]} {
      lappend changed $name
    }
  }
  return $changed
}

proc read_set {path} {
  set names [dict create]
  if {[file exists $path]} {
    foreach name [read_list $path] {
      dict set names $name 1
    }
  }
  return $names
}

set removed_cells [expr {[file exists $revb_db/removed_cells.txt] ? [read_list $revb_db/removed_cells.txt] : {}}]

# start cells that the patch resized from BUFx3, and those that legalization may move
set resized_cells [read_set $revb_db/resized_cells.txt]
set free_cells [read_set $revb_db/free_cells.txt]

proc report_new_cells {label} {
  set masters [dict create]
  set cells [lmap inst [new_cells] {
    if {[is_filler [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach inst $cells {
    dict incr masters [[$inst getMaster] getName]
  }
  record "$label: [llength $cells] new cells, [lsort -stride 2 -index 1 -integer -decreasing $masters]"
}

# Each new cell goes to the mean of the pins it connects to, new cells included, so a chain of new cells
# settles between its ends. Wide nets such as the scan enable would pull every cell to the middle, so
# they are left out.
proc seed_new_cells {names} {
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  set position [dict create]
  for {set round 0} {$round < 40} {incr round} {
    foreach name $names {
      set inst [$::block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 30} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $new $other_name]} {
            if {![dict exists $position $other_name]} {
              continue
            }
            lassign [dict get $position $other_name] x y
          } elseif {[$other_inst isPlaced]} {
            set box [$other_inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          } else {
            continue
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach name $names {
    if {![dict exists $position $name]} {
      error "new cell $name connects to nothing placed"
    }
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    lassign [dict get $position $name] x y
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# One round of repair on the change alone: slew, capacitance and fanout, hold at FF in both modes, then
# setup at SS. Every start cell is held, and so is every start net that the change did not touch and
# every clock net. The holds are checked afterwards, and the new cells are legalized among locked ones.
proc repair_new {touched_nets} {
  set before [snapshot]
  set start [read_start]
  set touched [dict create]
  foreach name $touched_nets {
    dict set touched $name 1
  }
  set start_nets [dict create]
  foreach line [read_list $::revb_db/start_nets.txt] {
    dict set start_nets [lindex $line 0] 1
  }

  set held_cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets [dict create]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" || ([dict exists $start_nets $name] && ![dict exists $touched $name])} {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        $net setDoNotTouch 1
        dict set held_nets $name [net_pins $net]
      }
    }
  }
  record "held: [llength $held_cells] start cells, [dict size $held_nets] start and clock nets"

  repair_design
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  }

  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  dict for {name pins} $held_nets {
    [$::block findNet $name] setDoNotTouch 0
  }

  # the holds kept
  set broken {}
  dict for {name pins} $held_nets {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
      lappend broken $name
    }
  }
  set changes [compare $before]
  foreach name [concat [dict get $changes resized] [dict get $changes moved] [dict get $changes removed]] {
    if {[dict exists $start $name]} {
      lappend broken $name
    }
  }
  if {[llength $broken]} {
    error "repair changed held start cells or nets: [lrange $broken 0 9]"
  }

  legalize_new $::env(ECO_MAX_DISPLACEMENT)
  set moved [start_cells_changed]
  if {[llength $moved]} {
    error "legalization after repair moved start cells: [lrange $moved 0 9]"
  }

  set changes [compare $before]
  record "cells added: [llength [dict get $changes added]]"
  set masters [dict create]
  foreach name [dict get $changes added] {
    dict incr masters [[[$::block findInst $name] getMaster] getName]
  }
  record "added by master: [lsort -stride 2 -index 1 -integer -decreasing $masters]"
  record "new cells removed: [llength [dict get $changes removed]]"
  record "new cells resized: [llength [dict get $changes resized]]"
  record "start cells and held nets changed: 0"
  record "wires removed for rerouting: [destroy_wires [dict get $changes nets]] of\
    [llength [dict get $changes nets]] changed nets"
  return $changes
}

# a changed net without guides would be left open by the router
proc check_guides {nets} {
  set unguided {}
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![llength [$net getGuides]]} {
      lappend unguided $name
    }
  }
  record "changed nets without guides: [llength $unguided]"
  if {[llength $unguided]} {
    error "the global route left changed nets without guides: [lrange $unguided 0 9]"
  }
}
