# A speed grade keeps the pins of the 850 MHz layout. The placement of that layout's pins, as its pin
# placement step wrote it, is read here, and the pin placement step is then skipped (FOOTPRINT_TCL).
if {![file exists $::env(PINS_FROM)]} {
  error "pins_kept.tcl: no pin placement at $::env(PINS_FROM)"
}
source $::env(PINS_FROM)
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
# clk is placed by the pin constraints (IO_CONSTRAINTS), which still run, at the same point of the
# same outline; the floorplan check compares every port with the 850 MHz layout
puts "pins kept: [expr {[llength [[ord::get_db_block] getBTerms]] - [llength $unplaced]}] ports placed from\
  $::env(PINS_FROM); left to the pin constraints: $unplaced"
