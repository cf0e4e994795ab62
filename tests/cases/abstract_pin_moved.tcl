#!/usr/bin/env tclsh
# A copy of an abstract LEF in which the first shape of one signal pin lies 0.144 um further along y.
if {[llength $argv] ni {2 3}} {
  puts stderr "usage: abstract_pin_moved.tcl ABSTRACT.lef OUTPUT.lef \[PIN\]"
  exit 2
}
lassign $argv abstract output wanted
set offset 0.144

set in [open $abstract]
set lines [split [read $in] \n]
close $in

set pin {}
set moved {}
set index 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set signal [expr {$wanted eq {} || $pin eq $wanted}]
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set signal 0
  } elseif {$moved eq {} && $pin ne {} && $signal
            && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> lead x1 y1 x2 y2 tail]} {
    lset lines $index [format "%s%s %.3f %s %.3f%s" $lead $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}] $tail]
    set moved $pin
  }
  incr index
}
if {$moved eq {}} {
  puts stderr "no signal pin shape to move in $abstract"
  exit 1
}

set out [open $output w]
puts -nonewline $out [join $lines \n]
close $out
puts "pin $moved moved $offset um along y in $output"
