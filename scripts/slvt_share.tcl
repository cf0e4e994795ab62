#!/usr/bin/env tclsh
set limit 0.35

if {[llength $argv] != 1} {
  puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def"
  exit 2
}
set file [open [lindex $argv 0]]
set text [read $file]
close $file

# one kit cell a line in both a netlist and the COMPONENTS of a DEF; taps, fill and decaps are not logic
array set count {R 0 L 0 SL 0}
foreach line [split $text \n] {
  if {[regexp {\m([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\M} $line -> cell vt]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr count($vt)
  }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  puts "slvt share: no kit cells in [lindex $argv 0]"
  exit 1
}
set share [expr {double($count(SL)) / $total}]
puts [format "slvt share: %d of %d cells (%.1f%%), lvt %d, rvt %d, limit %.0f%%" \
  $count(SL) $total [expr {100 * $share}] $count(L) $count(R) [expr {100 * $limit}]]
if {$share > $limit} {
  exit 1
}
