set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] place_bank.tcl]

set west_column $::env(FLOORPLAN_WEST_COLUMN)
set channel $::env(FLOORPLAN_PIN_CHANNEL)
set pair_gap $::env(FLOORPLAN_PAIR_GAP)
set park_gap $::env(FLOORPLAN_PARK_GAP)
set clock_rows $::env(FLOORPLAN_CLOCK_ROWS)

find_banks

# two ways a row, the tag bank mirrored so that its pins face the data bank across the channel
set row_left [expr {$core_left + $west_column}]
foreach way {0 1 2 3} {
  set tag $::bank(tag,$way)
  set data $::bank(data,$way)
  set width [expr {[[$tag getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$tag getMaster] getHeight] / double($dbu)}]
  set x [expr {$row_left + ($way % 2) * (2 * $width + $channel + $pair_gap)}]

  # North row keeps its read pins at the bottom, south row is flipped so they face the band as well.
  # That leaves the clock pins at the core edge, so each row stands off the edge by a strip of rows
  # that holds the bank clock buffers beside their pins.
  if {$way < 2} {
    set y [expr {$core_top - $height - $clock_rows}]
    set tag_orient MY
    set data_orient R0
  } else {
    set y [expr {$core_bottom + $clock_rows}]
    set tag_orient R180
    set data_orient MX
  }
  place_bank $tag $x $y $tag_orient
  place_bank $data [expr {$x + $width + $channel}] $y $data_orient
  set row_right [expr {$x + 2 * $width + $channel}]
}

# park buffer closes the south row, pins east into the tracker
place_bank $::park [expr {$row_right + $park_gap}] $core_bottom MY

