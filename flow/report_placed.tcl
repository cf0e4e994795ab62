set reports $::env(REPORTS_DIR)

# timing at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $reports/3_place_ends.rpt
report_wns -max > $reports/3_place_slack.rpt
report_tns -max >> $reports/3_place_slack.rpt
report_worst_slack -max >> $reports/3_place_slack.rpt

# cell density of the regions that the floorplan sets apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set banks_left [$core xMax]
set banks_right [$core xMin]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x128"} continue
  set box [$inst getBBox]
  set banks_left [expr {min($banks_left, [$box xMin] - $halo)}]
  set banks_right [expr {max($banks_right, [$box xMax] + $halo)}]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  }
}
set regions [list \
  west [list [$core xMin] [$core yMin] $banks_left [$core yMax]] \
  band [list $banks_left $band_bottom $banks_right $band_top] \
  east [list $banks_right [$core yMin] [$core xMax] [$core yMax]]]

set out [open $reports/3_place_density.rpt w]
foreach {name area} $regions {
  lassign $area x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + double($dx) * $dy}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts $out [format "%-5s %7.1f x %6.1f um  rows %8.1f um2  cells %8.1f um2  density %5.1f%%" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}

# density map in bins of ten microns, north row first
set bin [expr {10 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set lines [expr {int(ceil(double([$core dy]) / $bin))}]
array set used {}
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $bin}]
  set first [expr {([$box xMin] - [$core xMin]) / $bin}]
  set last [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    set area [expr {double($right - $left) * [$box dy]}]
    set free($column,$line) [expr {[info exists free($column,$line)] ? $free($column,$line) + $area : $area}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $bin}]
  set line [expr {($y - [$core yMin]) / $bin}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used($column,$line) [expr {[info exists used($column,$line)] ? $used($column,$line) + $area : $area}]
}
puts $out "\ndensity by 10 um bin, percent of row area (-- no rows)"
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    if {![info exists free($column,$line)] || $free($column,$line) < 0.1 * $bin * $bin} {
      append text "  --"
    } else {
      set value [expr {[info exists used($column,$line)] ? $used($column,$line) / $free($column,$line) : 0}]
      append text [format " %3.0f" [expr {100 * $value}]]
    }
  }
  puts $out $text
}
close $out
