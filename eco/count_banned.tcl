#!/usr/bin/env tclsh
if {[llength $argv] != 2} {
  puts stderr "usage: count_banned.tcl BANNED_CELLS.txt NETLIST.v"
  exit 2
}
lassign $argv listing netlist

set file [open $listing]
foreach cell [split [read $file] \n] {
  if {$cell ne {}} {
    set count($cell) 0
  }
}
close $file
if {![array size count]} {
  puts stderr "no cells in $listing"
  exit 1
}

# one instance a line: cell name, instance name, open parenthesis
set instances 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $line -> cell]} {
    if {$cell ni {module input output inout wire assign}} {
      incr instances
    }
    if {[info exists count($cell)]} {
      incr count($cell)
    }
  }
}
close $file
if {!$instances} {
  puts stderr "no instances in $netlist"
  exit 1
}

set total 0
foreach cell [lsort [array names count]] {
  if {$count($cell)} {
    puts [format "%-28s %6d" $cell $count($cell)]
    incr total $count($cell)
  }
}
puts "banned instances: $total of $instances in $netlist"
if {$total} {
  exit 1
}
