#!/usr/bin/env tclsh
# A copy of the netlist in which the middle flop of one chain is cut out of it, the chain closed around
# it, and one spare flop clocked from the cut flop's clock net. The chain trace must refuse both.
if {[llength $argv] != 5} {
  puts stderr "usage: scan_unchained.tcl NETLIST.v CHAINS.txt CHAIN SPARE_FLOP OUTPUT.v"
  exit 2
}
lassign $argv netlist listing chain spare output

set file [open $listing]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq $chain} {
    set order [lrange $line 1 end]
  }
}
close $file
if {![info exists order] || [llength $order] < 3} {
  puts stderr "chain $chain is not in $listing"
  exit 1
}
set cut [lindex $order [expr {[llength $order] / 2}]]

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
  if {[regexp {^SDFH} $master] && [dict exists $pins QN]} {
    set flop_of([dict get $pins QN]) $name
  } elseif {[regexp {^(BUF|INV|HB)} $master] && [dict exists $pins Y]} {
    lappend readers([dict get $pins A]) [list $name A]
    set buffer_of([dict get $pins Y]) $name
  }
  if {[regexp {^SDFH} $master] && [dict exists $pins SI]} {
    lappend readers([dict get $pins SI]) [list $name SI]
  }
}
foreach flop [list $cut $spare] {
  if {![info exists pins_of($flop)]} {
    puts stderr "no flop $flop in $netlist"
    exit 1
  }
}

# the pin that takes the chain on from the cut flop: the next scan input, or the first buffer on the way
proc chain_reader {net} {
  foreach reader [expr {[info exists ::readers($net)] ? $::readers($net) : {}}] {
    lassign $reader instance pin
    if {$pin eq "SI"} {
      return $reader
    }
    if {[chain_reader [dict get $::pins_of($instance) Y]] ne {}} {
      return $reader
    }
  }
  return {}
}
set reader [chain_reader [dict get $pins_of($cut) QN]]
if {$reader eq {}} {
  puts stderr "the chain leaves $cut by no pin of an instance"
  exit 1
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

connect {*}$reader [dict get $pins_of($cut) SI]
connect $spare CLK [dict get $pins_of($cut) CLK]

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$cut cut out of chain $chain, $spare clocked from [dict get $pins_of($cut) CLK]"
