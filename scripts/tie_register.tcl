#!/usr/bin/env tclsh
# The scan flops drive QN only, so a flop is held at a value by taking it off its QN net and tying that
# net to the complement. The net also feeds the next scan input, which does not count with scan_en low.
if {[llength $argv] != 4} {
  puts stderr "usage: tie_register.tcl NETLIST.v INSTANCE_PATTERN 0|1 OUTPUT.v"
  exit 2
}
lassign $argv netlist pattern value output
if {$value ni {0 1}} {
  puts stderr "the value $value is not 0 or 1"
  exit 2
}

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

set index -1
set first_instance -1
set matches {}
foreach statement $statements {
  incr index
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire}} continue
  if {$first_instance < 0} {
    set first_instance $index
  }
  if {[regexp {^SDFH} $master] && [string match $pattern [string trimleft $name \\]]} {
    lappend matches [list $index $master $name $body]
  }
}
if {$first_instance < 0} {
  puts stderr "no instances in $netlist"
  exit 1
}
if {[llength $matches] != 1} {
  puts stderr "[llength $matches] scan flops match $pattern in $netlist, not one"
  exit 1
}
lassign [lindex $matches 0] index master name body
if {![regexp {\.QN\s*\(\s*([^()]*?)\s*\)} $body -> net] || $net eq ""} {
  puts stderr "$name has no QN net"
  exit 1
}

# an escaped name ends at white space
if {[string index $net 0] eq "\\"} {
  append net " "
}
set statement [lindex $statements $index]
regexp -indices {\.QN\s*\([^()]*\)} $statement span
lset statements $index [string replace $statement {*}$span ".QN()"]
if {$value} {
  set tie "TIELOx1_ASAP7_75t_R tie_held_register (.L($net))"
} else {
  set tie "TIEHIx1_ASAP7_75t_R tie_held_register (.H($net))"
}
set statements [linsert $statements $first_instance "\n $tie"]

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$name held at $value: QN taken off [string trim $net], which $tie drives"
