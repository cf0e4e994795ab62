#!/usr/bin/env tclsh
# A copy of the netlist in which the middle flop of one chain leaves it and is stitched into another
# chain directly after a given flop. Moved from a clk chain onto the apb_pclk chain, it makes that chain
# mix clocks, which the chain trace must refuse.
if {[llength $argv] != 5} {
  puts stderr "usage: scan_mixed_clock.tcl NETLIST.v CHAINS.txt FROM_CHAIN AFTER_FLOP OUTPUT.v"
  exit 2
}
lassign $argv netlist listing from_chain after output

set file [open $listing]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq $from_chain} {
    set order [lrange $line 1 end]
  }
}
close $file
if {![info exists order] || [llength $order] < 3} {
  puts stderr "chain $from_chain is not in $listing"
  exit 1
}
set moved [lindex $order [expr {[llength $order] / 2}]]

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# pins and statement of every instance
set index -1
foreach statement $statements {
  incr index
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire}} continue
  set where($name) $index
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  set pins_of($name) $pins
  if {[regexp {^SDFH} $master]} {
    lappend flops $name
    set flop_of([dict get $pins QN]) $name
  } elseif {[regexp {^(BUF|INV|HB)} $master] && [dict exists $pins Y]} {
    set buffer_of([dict get $pins Y]) [list $name [dict get $pins A]]
  }
}
foreach flop [list $moved $after] {
  if {![info exists pins_of($flop)]} {
    puts stderr "no flop $flop in $netlist"
    exit 1
  }
}

# the pin through which the chain leaves each flop: the next scan input, or the first buffer on the way
proc follow {instance pin net} {
  while {1} {
    if {[info exists ::flop_of($net)]} {
      set ::leaves($::flop_of($net)) [list $instance $pin $net]
      return
    }
    if {![info exists ::buffer_of($net)]} {
      return
    }
    lassign $::buffer_of($net) instance net
    set pin A
  }
}
foreach flop $flops {
  follow $flop SI [dict get $pins_of($flop) SI]
}
foreach {-> port} [regexp -all -inline {\.Y\s*\(\s*(scan_out\[\d+\])\s*\)} [join $statements ";"]] {
  follow {} {} $port
}
foreach flop [list $moved $after] {
  if {![info exists leaves($flop)] || [lindex $leaves($flop) 0] eq {}} {
    puts stderr "the chain leaves $flop by no pin of an instance"
    exit 1
  }
}

proc connect {instance pin net} {
  set row $::where($instance)
  set statement [lindex $::statements $row]
  if {![regexp -indices "\\.$pin\\s*\\(\[^()\]*\\)" $statement span]} {
    puts stderr "no pin $pin on $instance"
    exit 1
  }
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  lset ::statements $row [string replace $statement {*}$span ".$pin\($net\)"]
}

# close the gap the flop leaves, then put it between the given flop and whatever followed that one
lassign $leaves($moved) instance pin
connect $instance $pin [dict get $pins_of($moved) SI]
lassign $leaves($after) instance pin net
connect $instance $pin [dict get $pins_of($moved) QN]
connect $moved SI $net

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$moved moved from chain $from_chain to follow $after"
