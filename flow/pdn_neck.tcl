# The rail stacks under the M9 straps take horizontal tracks on M4 and M6 at every rail. Where the
# band's traffic turns east to the tracker, around the top of the park SRAM, they left the global
# router short of tracks, so the stacks go there: from half a strap pitch west of the south row's end
# to half a pitch east of the park SRAM, and from a pitch below the top of the park's halo to the
# north row's halo. The rows there run the width of the core, so their rails are fed along M1 and M2
# from the stacks on both sides. The SRAM grids stay whole.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pitch [expr {round($::env(PDN_M9_PITCH) * $dbu)}]

set south_row_right 0
set north_row_bottom [[$block getCoreArea] yMax]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set park $box
  } elseif {[$box yMin] > [[$block getCoreArea] yCenter]} {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
  } else {
    set south_row_right [expr {max($south_row_right, [$box xMax])}]
  }
}
set left [expr {$south_row_right - $pitch / 2}]
set right [expr {[$park xMax] + $pitch / 2}]
set bottom [expr {[$park yMax] + $halo - $pitch}]
set top [expr {$north_row_bottom - $halo}]

set removed 0

# vias from M2 up, and their pads on M3 to M8
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 8} continue
      }
      if {$level < 2 || ($level == 2 && ![$box isVia])} continue
      set x [$box xCenter]
      set y [$box yCenter]
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
      set kept 0
      foreach area $keep_outs {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set kept 1
        }
      }
      if {!$kept} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts [format "power grid: %d stack shapes removed around the park, x %.2f to %.2f um, y %.2f to %.2f um" \
  $removed [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
  [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
