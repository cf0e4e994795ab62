#!/usr/bin/env tclsh
# A copy of the netlist in which the scan input of the middle flop of one chain is tied low, so that the
# chain trace and the shift simulation must both fail on that chain alone.
if {[llength $argv] != 4} {
  puts stderr "usage: scan_cut_chain.tcl NETLIST.v CHAINS.txt CHAIN OUTPUT.v"
  exit 2
}
lassign $argv netlist listing chain output

set file [open $listing]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq $chain} {
    set order [lrange $line 1 end]
  }
}
close $file
if {![info exists order]} {
  puts stderr "chain $chain is not in $listing"
  exit 1
}
set flop [lindex $order [expr {[llength $order] / 2}]]

set file [open $netlist]
set text [read $file]
close $file
set start [string first " $flop " $text]
set pin [string first ".SI(" $text $start]
set close [string first ")" $text $pin]
if {$start < 0 || $pin < 0 || $pin > [string first ";" $text $start]} {
  puts stderr "no scan input of $flop in $netlist"
  exit 1
}
set file [open $output w]
puts -nonewline $file [string replace $text $pin $close ".SI(1'b0)"]
close $file
puts "chain $chain cut at flop [expr {[llength $order] / 2 + 1}] of [llength $order], $flop"
