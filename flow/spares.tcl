set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set spares_scripts [file join [file dirname [file dirname [file normalize [info script]]]] eco spares]

set spares_report $::env(REPORTS_DIR)/4_cts_spares.rpt
file delete $spares_report
proc record {text} {
  puts $text
  set channel [open $::spares_report a]
  puts $channel $text
  close $channel
}

source $spares_scripts/cells.tcl
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} {
    error "the placement already holds the spare [$inst getName]"
  }
}

# sites kept for the clock buffers that come after the tree
# clock_finish.tcl puts a buffer on the site nearest each bank clock pin and the clock port, and locks
# it there whatever stands on that site. The point of the core nearest each pin is therefore kept
# clear of spares for SPARES_CLOCK_KEEPOUT um in every direction.
set core [$block getCoreArea]
set clearance [expr {round($::env(SPARES_CLOCK_KEEPOUT) * $dbu)}]
set clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
  lappend clock_pins [lrange [[$inst findITerm clk] getAvgXY] 1 2]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lappend clock_pins [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set spare_keepouts [lmap pin $clock_pins {
  lassign $pin x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  list [expr {$x - $clearance}] [expr {$y - $clearance}] [expr {$x + $clearance}] [expr {$y + $clearance}]
}]

# points every 2 um along the rows, where the later stages can still put buffers
# The clusters must reach these as well as the cells placed now.
set pitch [expr {2 * $dbu}]
set spare_reach_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
    lappend spare_reach_points [list $x $y]
  }
}

source $spares_scripts/plan.tcl
record_clusters [llength $logic] $spare_reach_points

# spare flops off the clock tree
# The tree builder takes every register pin that a clock reaches as a sink, so each spare clock pin
# must sit on its own cluster's tie-low net and carry no clock.
set clocked {}
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  regexp {^(spare_c\d+)_} [$inst getName] -> prefix
  if {$net eq "NULL" || [$net getName] ne "${prefix}_tielo" || [$net getSigType] eq "CLOCK"
      || [llength [get_property [get_pins [$inst getName]/CLK] clocks]]} {
    lappend clocked [$inst getName]
  }
}
record "spare flops with a clock: [llength $clocked]"
if {[llength $clocked]} {
  error "spare flops would join the clock tree: [lrange $clocked 0 9]"
}
