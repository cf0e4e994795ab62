# Both the ECO stage and the flow source this at global level, once they have set block, dbu, record,
# spare_reach_points and spare_keepouts.

# row areas, for the nearest point that a cluster can stand on
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set inset [expr {round(2.0 * $dbu)}]
proc on_rows {x y} {
  set best {}
  foreach box $::row_boxes {
    lassign $box x_min y_min x_max y_max
    set snapped_x [expr {min(max($x, $x_min + $::inset), $x_max - $::inset)}]
    set snapped_y [expr {min(max($y, $y_min), $y_max)}]
    set distance [expr {hypot($snapped_x - $x, $snapped_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $snapped_x $snapped_y]
    }
  }
  return $best
}

# regular grid over the core
# A point over a macro moves to the nearest row if one is within the snap distance, and is dropped
# otherwise.
set core [$block getCoreArea]
lassign $::env(SPARES_GRID) columns grid_rows
set snap [expr {$::env(SPARES_SNAP) * $dbu}]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($grid_row + 0.5) * [$core dy] / $grid_rows)}]
    lassign [on_rows $x $y] distance x y
    if {$distance <= $snap} {
      lappend targets [list grid $x $y]
    }
  }
}
set grid_count [llength $targets]

# ends of the pin channels
# Two macros of one row whose facing edges stand at least 5 um apart hold a pin channel between them.
# The channel has no rows, so its cluster goes to the clock rows beyond its end at the core edge.
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]
foreach left $macros {
  set left_box [$left getBBox]
  set right ""
  foreach other $macros {
    set box [$other getBBox]
    if {$other eq $left || [$box yMin] != [$left_box yMin] || [$box yMax] != [$left_box yMax]
        || [$box xMin] <= [$left_box xMax]} continue
    if {$right eq "" || [$box xMin] < [[$right getBBox] xMin]} {
      set right $other
    }
  }
  if {$right eq "" || [[$right getBBox] xMin] - [$left_box xMax] < 5 * $dbu} continue
  set x [expr {([$left_box xMax] + [[$right getBBox] xMin]) / 2}]
  if {[$core yMax] - [$left_box yMax] < [$left_box yMin] - [$core yMin]} {
    set y [expr {([$left_box yMax] + [$core yMax]) / 2}]
  } else {
    set y [expr {([$left_box yMin] + [$core yMin]) / 2}]
  }
  lassign [on_rows $x $y] distance x y
  lappend targets [list channel $x $y]
}
set channel_count [expr {[llength $targets] - $grid_count}]

# clusters for the cells and points still out of reach, each on the farthest of them
set reach [expr {$::env(SPARES_PLAN_REACH) * $dbu}]
set logic [logic_cells]
set positions [concat [lmap inst $logic {centre $inst}] $spare_reach_points]
set nearest [lmap position $positions {expr {Inf}}]
set added_targets $targets
while {1} {
  set updated {}
  foreach position $positions distance $nearest {
    lassign $position x y
    foreach target $added_targets {
      lassign $target kind target_x target_y
      set distance [expr {min($distance, hypot($x - $target_x, $y - $target_y))}]
    }
    lappend updated $distance
  }
  set nearest $updated
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $positions [lsearch -exact -real $nearest $worst]] x y
  lassign [on_rows $x $y] distance x y
  set added_targets [list [list reach $x $y]]
  lappend targets {*}$added_targets
}
record [format "cluster targets: %d on the grid of %s, %d at pin channel ends, %d for cells beyond %.0f um" \
  $grid_count [join $::env(SPARES_GRID) " by "] $channel_count \
  [expr {[llength $targets] - $grid_count - $channel_count}] $::env(SPARES_PLAN_REACH)]

# free gaps of each row height, from the row segments less the cells on them and the boxes kept out
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set segments [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach keepout $spare_keepouts {
  lassign $keepout x_min y_min x_max y_max
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
    dict lappend taken [$box yMin] [list $x_min $x_max]
  }
}
set gaps [dict create]
dict for {y spans} $segments {
  set cells [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set free {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    foreach cell $cells {
      lassign $cell low high
      if {$high <= $start || $low >= $end} continue
      if {$low > $start} {
        lappend free [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$end > $start} {
      lappend free [list $start $end]
    }
  }
  dict set gaps $y $free
}
set row_ys [lsort -integer [dict keys $segments]]

# The cells of a cluster go into the free gaps of three neighbouring rows, within a window of
# SPARES_WINDOW um, each as near the window's centre as it fits, widest first. Nothing is returned
# unless all of them fit.
set half_window [expr {round($::env(SPARES_WINDOW) * $dbu / 2)}]
proc pack {cells centre_x rows} {
  set local [dict create]
  foreach y $rows {
    dict set local $y [lmap gap [dict get $::gaps $y] {
      lassign $gap low high
      set low [expr {max($low, $centre_x - $::half_window)}]
      set low [expr {[$::core xMin] + ($low - [$::core xMin] + $::site - 1) / $::site * $::site}]
      set high [expr {min($high, $centre_x + $::half_window)}]
      if {$high <= $low} continue
      list $low $high
    }]
  }
  set centre_y [lindex $rows [expr {[llength $rows] / 2}]]
  set order [lsort -integer -decreasing -index 1 \
    [lmap {name inst} $cells {list $inst [[$inst getMaster] getWidth]}]]
  set places {}
  foreach entry $order {
    lassign $entry inst width
    set best {}
    dict for {y free} $local {
      set index -1
      foreach gap $free {
        incr index
        lassign $gap low high
        if {$low + $width > $high} continue
        set x [expr {$low + max(0, min(($high - $width - $low) / $::site,
          round(($centre_x - $width / 2.0 - $low) / $::site))) * $::site}]
        set cost [expr {abs($x + $width / 2.0 - $centre_x) + 4 * abs($y - $centre_y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $y $index $x]
        }
      }
    }
    if {$best eq {}} {
      return {}
    }
    lassign $best cost y index x
    set free [dict get $local $y]
    lassign [lindex $free $index] low high
    set pieces {}
    if {$x > $low} {
      lappend pieces [list $low $x]
    }
    if {$x + $width < $high} {
      lappend pieces [list [expr {$x + $width}] $high]
    }
    dict set local $y [lreplace $free $index $index {*}$pieces]
    lappend places [list $inst $x $y]
  }
  return $places
}

# the nearest window around the target where the whole cluster fits
set search [expr {round($::env(SPARES_SEARCH) * $dbu)}]
set step [expr {10 * $site}]
proc place_cluster {cells target_x target_y} {
  set candidates {}
  for {set index 1} {$index < [llength $::row_ys] - 1} {incr index} {
    set y [lindex $::row_ys $index]
    if {abs($y - $target_y) > $::search} continue
    for {set x [expr {$target_x - $::search}]} {$x <= $target_x + $::search} {incr x $::step} {
      lappend candidates [list [expr {hypot($x - $target_x, $y - $target_y)}] $x $index]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x index
    set rows [lrange $::row_ys [expr {$index - 1}] [expr {$index + 1}]]
    set places [pack $cells $x $rows]
    if {![llength $places]} continue
    foreach place $places {
      lassign $place inst x y
      $inst setOrient [dict get $::row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set free [dict get $::gaps $y]
      set index [lsearch -integer -index 0 -bisect $free $x]
      lassign [lindex $free $index] low high
      set pieces {}
      if {$x > $low} {
        lappend pieces [list $low $x]
      }
      set end [expr {$x + [[$inst getMaster] getWidth]}]
      if {$end < $high} {
        lappend pieces [list $end $high]
      }
      dict set ::gaps $y [lreplace $free $index $index {*}$pieces]
    }
    return $distance
  }
  error "no room for a cluster within $::env(SPARES_SEARCH) um of\
    [expr {double($target_x) / $::dbu}] [expr {double($target_y) / $::dbu}]"
}

# cells and tie nets
set db [ord::get_db]
set spares {}
set tie_nets {}
set shifts {}
set index 0
foreach target $targets {
  incr index
  lassign $target kind x y
  set prefix spare_c$index
  set low [odb::dbNet_create $block ${prefix}_tielo]
  set high [odb::dbNet_create $block ${prefix}_tiehi]
  lappend tie_nets $low $high
  set cells [dict create]
  foreach {name master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master$spare_suffix] ${prefix}_$name]
    dict set cells $name $inst
    lappend spares $inst
  }
  [[dict get $cells tielo_0] findITerm L] connect $low
  [[dict get $cells tiehi_0] findITerm H] connect $high
  foreach {name master} $spare_cells {
    if {![dict exists $spare_ties $master]} continue
    foreach {pin level} [dict get $spare_ties $master] {
      [[dict get $cells $name] findITerm $pin] connect [expr {$level eq "low" ? $low : $high}]
    }
  }
  lappend shifts [place_cluster $cells $x $y]
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
record [format "cluster windows: %.1f um wide, three rows, at most %.2f um from their targets" \
  $::env(SPARES_WINDOW) [expr {[tcl::mathfunc::max {*}$shifts] / $dbu}]]

# legalization with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![is_spare [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set packed [dict create]
foreach inst $spares {
  dict set packed [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement $::env(SPARES_MAX_DISPLACEMENT)
set shifted [lmap inst $spares {
  if {[$inst getLocation] eq [dict get $packed [$inst getName]]} continue
  $inst getName
}]
record "spare cells that legalization moved from their packed sites: [llength $shifted]"
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}
check_placement
