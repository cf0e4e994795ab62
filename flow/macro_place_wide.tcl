set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] place_bank.tcl]
find_banks

set channel $::env(FLOORPLAN_PIN_CHANNEL)
set pair_gap $::env(FLOORPLAN_PAIR_GAP)
set clock_rows $::env(FLOORPLAN_CLOCK_ROWS)

# One row along the north edge, ways 0 to 3 from the west, read pins at the south end facing the band.
# The clock pins are then at the north end, so the row stands off the core edge by the clock rows.
foreach way {0 1 2 3} {
  set tag $::bank(tag,$way)
  set data $::bank(data,$way)
  set width [expr {[[$tag getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$tag getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_left + $way * (2 * $width + $channel + $pair_gap)}]
  set y [expr {$core_top - $height - $clock_rows}]
  place_bank $tag $x $y MY
  place_bank $data [expr {$x + $width + $channel}] $y R0
}

# park buffer in the north-east corner, pins facing west into the tracker
set park_master [$::park getMaster]
place_bank $::park [expr {$core_right - [$park_master getWidth] / double($dbu)}] \
  [expr {$core_top - [$park_master getHeight] / double($dbu)}] R0
