#!/usr/bin/env tclsh
# A copy of a netlist with one bit of an output port inverted between its driver and the port.
if {[llength $argv] != 3} {
  puts stderr "usage: output_inverted.tcl NETLIST.v PORT_BIT OUTPUT.v"
  exit 2
}
lassign $argv netlist port output
set outputs {Y QN Q GCLK CON SN H L}

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

set index -1
set first_instance -1
set drivers {}
foreach statement $statements {
  incr index
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire}} continue
  if {$first_instance < 0} {
    set first_instance $index
  }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    if {$pin in $outputs && $net eq $port} {
      lappend drivers [list $index $name $pin]
    }
  }
}
if {[llength $drivers] != 1} {
  puts stderr "[llength $drivers] instance pins drive $port in $netlist, not one"
  exit 1
}
lassign [lindex $drivers 0] row name pin

set statement [lindex $statements $row]
regexp -indices "\\.$pin\\s*\\(\[^()\]*\\)" $statement span
lset statements $row [string replace $statement {*}$span ".$pin\(output_inverted\)"]
set statements [linsert $statements $first_instance "\n wire output_inverted" \
  "\n INVx1_ASAP7_75t_R output_inverter (.A(output_inverted), .Y($port))"]

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$port inverted after [string trim $name] pin $pin"
