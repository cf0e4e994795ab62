set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# netlist area with every flop at the size of its scan twin, so the scan swap is already paid for
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A speed grade keeps the outline of the 850 MHz layout, so its utilization follows from its netlist
if {[info exists ::env(FLOORPLAN_DIE_AREA)] && [info exists ::env(FLOORPLAN_CORE_AREA)]} {
  set ::env(DIE_AREA) $::env(FLOORPLAN_DIE_AREA)
  set ::env(CORE_AREA) $::env(FLOORPLAN_CORE_AREA)
  lassign $::env(FLOORPLAN_CORE_AREA) x0 y0 x1 y1
  puts [format "floorplan: %.0f um2 of cells and macros in the kept core %.3f x %.3f um, starting utilization %.3f" \
    $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]]
  return
}

# core for the starting utilization, inside a die of the given aspect
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {$area / $utilization}]
set slope [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(-$slope + sqrt($slope * $slope + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set width [expr {$core_area / $height}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($width / $site_width) * $site_width}]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "floorplan: %.0f um2 of cells and macros, core %.3f x %.3f um, die %.3f x %.3f um (%.3f to 1)" \
  $area $width $height $die_width $die_height [expr {$die_width / $die_height}]]
