#!/usr/bin/env tclsh
# A copy of the netlist in which the translated buffer's count loses its reset, as in the RTL case: the
# reset input of the gate in front of each count flop is tied to its value out of reset.
if {[llength $argv] != 2} {
  puts stderr "usage: lost_reset_xlt_count_netlist.tcl NETLIST.v OUTPUT.v"
  exit 2
}
lassign $argv netlist output
set source_pattern {*u_clk_reset.second_stage*}
set flop_pattern {*u_lookup.xlt_count\[*}
set outputs {Y CON SN QN GCLK}

set file [open $netlist]
set lines [split [read $file] \n]
close $file

# instances, their pins and the nets between them
set number 0
foreach line $lines {
  if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name] && $cell ni {wire input output}} {
    set instance $name
    set cell_of($name) $cell
    set pins($name) {}
  }
  if {[info exists instance]} {
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
      set net [string trim $net]
      dict set pins($instance) $pin $net
      set line_of($instance,$pin) $number
      if {$pin in $outputs} {
        set driver($net) $instance
      } else {
        lappend loads($net) [list $instance $pin]
      }
    }
    if {[string match {*);} $line]} {
      unset instance
    }
  }
  incr number
}
if {![info exists cell_of]} {
  puts stderr "no instances in $netlist"
  exit 1
}

# QN of the second synchronizer stage is the reset, low once rst_n has crossed
set sources [array names cell_of $source_pattern]
if {[llength $sources] != 1 || ![dict exists $pins([lindex $sources 0]) QN]} {
  puts stderr "no single reset synchronizer flop with QN in $netlist"
  exit 1
}
set idle([dict get $pins([lindex $sources 0]) QN]) 0
set queue [array names idle]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {![info exists loads($net)]} continue
  foreach load $loads($net) {
    lassign $load instance pin
    if {$pin ne "A" || ![regexp {^(BUF|HB|INV)} $cell_of($instance)] || ![dict exists $pins($instance) Y]} continue
    set next [dict get $pins($instance) Y]
    if {[info exists idle($next)]} continue
    set idle($next) [expr {[string match INV* $cell_of($instance)] ? 1 - $idle($net) : $idle($net)}]
    lappend queue $next
  }
}

# tie the reset pin of each count flop's data gate
set flops [lsort [array names cell_of $flop_pattern]]
if {[llength $flops] == 0} {
  puts stderr "no flop matches $flop_pattern in $netlist"
  exit 1
}
foreach flop $flops {
  set data [dict get $pins($flop) D]
  if {![info exists driver($data)]} {
    puts stderr "no driver of D of $flop"
    exit 1
  }
  set gate $driver($data)
  set tied 0
  dict for {pin net} $pins($gate) {
    if {$pin in $outputs || ![info exists idle($net)]} continue
    set row $line_of($gate,$pin)
    set text [lindex $lines $row]
    set connection ".$pin\($net\)"
    set start [string first $connection $text]
    if {$start < 0} {
      puts stderr "pin $pin of $gate is not found as $connection"
      exit 1
    }
    set end [expr {$start + [string length $connection] - 1}]
    lset lines $row [string replace $text $start $end ".$pin\(1'b$idle($net)\)"]
    puts "$flop: $cell_of($gate) $gate pin $pin ($net) tied to $idle($net)"
    incr tied
  }
  if {$tied == 0} {
    puts stderr "the data gate $gate of $flop has no reset input"
    exit 1
  }
}

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
