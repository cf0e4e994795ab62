#!/usr/bin/env tclsh
# Failing input for the grade's floorplan check: a copy of a layout with the first engine input pin
# moved 1.08 um along the west edge (five M4 tracks), everything else unchanged.
if {[llength $argv] != 2} {
  puts stderr "usage: def_pin_moved.tcl LAYOUT.def OUTPUT.def"
  exit 2
}
lassign $argv input output
set in [open $input]
set out [open $output w]
set pin ""
set moved ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s+- (eng0_req_valid) \+ NET} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && $moved eq "" && [regexp {^(\s+\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set line "$head$x [expr {$y + 1080}]$tail"
    set moved "moved $pin from ($x $y) to ($x [expr {$y + 1080}])"
  }
  puts $out $line
}
close $in
close $out
if {$moved eq ""} {
  puts stderr "no placed pin eng0_req_valid in $input"
  exit 1
}
puts $moved
