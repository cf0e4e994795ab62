set platform $::env(PLATFORM_DIR)
set kit_update $::env(KIT_UPDATE)
set eco_out $::env(ECO_OUT)
file mkdir $eco_out/reports
set_thread_count $::env(ECO_THREADS)

# libraries at both corners, named as in the flow
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  set liberty_files($corner) {}
  foreach vt {R L SL} {
    foreach library [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
      lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  lappend liberty_files($corner) $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
  foreach file $liberty_files($corner) {
    read_liberty -corner $corner $file
  }
}

read_db $input
set block [ord::get_db_block]

# modes
# The func mode keeps the flow's scenes slow and fast. The shift mode gets its own pair.
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc -mode func constraints/boaster_atc_func.sdc
  read_sdc -mode shift constraints/boaster_atc_shift.sdc
}
read_constraints
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
}
source $kit_update/setRC.tcl

# cells the ECO may not add
# BUFx3 is banned under the reading that counts only the BUF cells, so the ECO's own cells avoid it too.
set channel [open $kit_update/banned_cells.txt]
set ::banned_cells [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {![llength $::banned_cells]} {
  error "no banned cells in $kit_update/banned_cells.txt"
}
set ::dont_use_patterns [concat $::env(ECO_DONT_USE) BUFx3_*]
set_dont_use $::banned_cells
set_dont_use $::dont_use_patterns

proc record {text} {
  puts $text
  set channel [open $::eco_out/reports/$::stage.rpt a]
  puts $channel $text
  close $channel
}
file delete $eco_out/reports/$stage.rpt
record "$stage: [file tail $input]"

proc is_filler {master} {
  expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# logic cells of the frozen layout, as prepare wrote them
proc read_frozen {} {
  set channel [open $::eco_out/frozen_cells.txt]
  set frozen [dict create]
  while {[gets $channel line] >= 0} {
    lassign $line name master x y orient
    dict set frozen $name [list $master $x $y $orient]
  }
  close $channel
  return $frozen
}

# name, master, origin, orientation and signal nets of every instance
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# instances added, removed, resized and moved since a snapshot, and the nets whose pins changed
proc compare {before} {
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set nets [dict create]
  set now [snapshot]
  dict for {name cell} $now {
    lassign $cell master x y orient cell_nets
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } else {
      lassign [dict get $before $name] old_master old_x old_y old_orient
      if {$master eq $old_master && $x == $old_x && $y == $old_y && $orient eq $old_orient} {
        continue
      }
      if {$master ne $old_master} {
        dict lappend changes resized $name
      }
      if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
        dict lappend changes moved $name
      }
    }
    foreach net $cell_nets {
      dict set nets $net 1
    }
  }
  dict for {name cell} $before {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
      foreach net [lindex $cell 5] {
        if {[$::block findNet $net] ne "NULL"} {
          dict set nets $net 1
        }
      }
    }
  }
  dict set changes nets [dict keys $nets]
  return $changes
}

proc write_nets {path nets} {
  set channel [open $path w]
  puts $channel [join $nets \n]
  close $channel
}

proc read_nets {path} {
  set channel [open $path]
  set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $nets
}

# wires of the nets whose pins changed or moved, which the incremental global route then routes anew
proc destroy_wires {nets} {
  set count 0
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc is_clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A resized frozen cell keeps its origin. A FIRM neighbour that it now overlaps is released and legalized,
# but where the overlap is with a fixed cell, a register, another resized cell or the end of the row, the
# resized cell itself has to move. Registers stay, so that no clock net is rerouted for a neighbour.
proc release_overlaps {resized} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells_by_row [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set keep [dict create]
  foreach name $resized {
    dict set keep $name 1
  }

  set released {}
  set moved {}
  foreach name $resized {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set blocked 1
    foreach span [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
      if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
        set blocked 0
      }
    }
    set neighbours {}
    foreach entry [dict get $cells_by_row [$box yMin]] {
      lassign $entry other_low other_high other
      if {$other eq $inst || $other_high <= $low || $other_low >= $high} {
        continue
      }
      if {[$other getPlacementStatus] eq "FIRM" && ![dict exists $keep [$other getName]] && ![is_clocked $other]} {
        lappend neighbours $other
      } elseif {[$other getPlacementStatus] ne "PLACED"} {
        set blocked 1
      }
    }
    if {$blocked} {
      $inst setPlacementStatus PLACED
      lappend moved $name
    } else {
      foreach other $neighbours {
        $other setPlacementStatus PLACED
        lappend released [$other getName]
      }
    }
  }
  return [list [lsort -unique $released] $moved]
}

# frozen logic cells that moved, against the share that may move
proc report_moved {} {
  set frozen [read_frozen]
  set moved 0
  set kinds [dict create]
  dict for {name cell} $frozen {
    lassign $cell master x y orient
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "frozen cell $name is missing"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      incr moved
      regsub {_ASAP7.*$} $master {} kind
      dict incr kinds $kind
    }
  }
  set share [expr {100.0 * $moved / [dict size $frozen]}]
  record [format "frozen logic cells moved: %d of %d, %.2f%%" $moved [dict size $frozen] $share]
  if {$moved} {
    record "moved by master: [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 23]"
  }
  return $share
}

# instances of banned masters left in the layout
proc banned_instances {} {
  set count [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::banned_cells $master] >= 0} {
      dict incr count $master
    }
  }
  return $count
}

proc report_slack {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    record [format "%-22s %-10s setup %7.1f ps  tns %8.1f   hold %7.1f ps  tns %8.1f" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    lappend counts $check [sta::${check}_violation_count]
  }
  record "$label electrical violations: $counts"
}

# one round of repair with the parasitics in force; new cells are legalized among the FIRM ones
proc repair_round {} {
  set before [snapshot]

  # the clock tree is never touched
  set clock_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $clock_nets]

  repair_design
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  }
  unset_dont_touch [get_nets $clock_nets]

  # resized frozen cells keep their origin, new cells find a place nearby
  set changes [compare $before]
  set resized [dict get $changes resized]
  lassign [release_overlaps $resized] released moved_resized
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach name [concat $resized $released] {
    [$::block findInst $name] setPlacementStatus FIRM
  }
  check_placement

  set changes [compare $before]
  record "cells added: [llength [dict get $changes added]]"
  set masters [dict create]
  foreach name [dict get $changes added] {
    dict incr masters [[[$::block findInst $name] getMaster] getName]
  }
  record "added by master: [lsort -stride 2 -index 1 -integer -decreasing $masters]"
  record "cells removed: [llength [dict get $changes removed]]"
  record "frozen cells resized: [llength $resized]"
  record "FIRM neighbours released: [llength $released]"
  record "resized cells that could not keep their origin: [llength $moved_resized]"
  record "wires removed for rerouting: [destroy_wires [dict get $changes nets]] of\
    [llength [dict get $changes nets]] changed nets"
  return $changes
}

# The nets that lost their wires are routed along their new guides, and sound wires stay. The router
# may still move a neighbour or a clock trunk to make way.
proc route_changed {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type} $text]
  record "router violations: $violations"
  if {$violations || [string trim $text] ne ""} {
    error "detailed route left violations, see $report"
  }
}
