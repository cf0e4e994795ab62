#!/usr/bin/env tclsh
set chains 8

if {[llength $argv] != 2} {
  puts stderr "usage: scan_chains.tcl NETLIST.v OUTPUT_STEM"
  exit 2
}
lassign $argv netlist stem
set file [open $netlist]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

# drivers by net: scan flops, buffers and inverters, and other cells for the messages
set flops {}
set statements 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master eq "module"} {
    continue
  }
  incr statements
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  foreach pin {SI QN Y A} {
    if {![dict exists $pins $pin]} {
      dict set pins $pin ""
    }
  }
  if {[regexp {^SDFH} $master]} {
    lappend flops $name
    set scan_input($name) [dict get $pins SI]
    set flop_of([dict get $pins QN]) $name
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set buffer_of([dict get $pins Y]) [list $name [string match *INV* $master] [dict get $pins A]]
  } else {
    foreach pin {Y Q QN GCLK CON SN H L} {
      if {[dict exists $pins $pin]} {
        set other_of([dict get $pins $pin]) "$master $name"
      }
    }
  }
}
if {$statements == 0} {
  puts "FAIL no cell instances in $netlist"
  exit 1
}

# the scan flop or scan input behind a net, and the inverters passed on the way
proc trace_back {net} {
  set inversions 0
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq ""} {
      return [list broken "unconnected" $inversions]
    }
    if {[regexp {^scan_in\[(\d+)\]$} $net -> index]} {
      return [list port $index $inversions]
    }
    if {[info exists ::flop_of($net)]} {
      return [list flop $::flop_of($net) $inversions]
    }
    if {![info exists ::buffer_of($net)]} {
      if {[regexp {^\d*'[bh]} $net]} {
        return [list broken "tied to $net" $inversions]
      }
      if {[info exists ::other_of($net)]} {
        return [list broken "driven by $::other_of($net)" $inversions]
      }
      return [list broken "driven by nothing ($net)" $inversions]
    }
    lassign $::buffer_of($net) buffer inverting net
    incr inversions $inverting
  }
  return [list broken "a loop of buffers" $inversions]
}

# each chain from its scan output back to its scan input
set failures {}
set total 0
set arguments {}
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_back "scan_out\[$chain\]"] kind source inversions
  if {$kind ne "flop"} {
    lappend failures "scan_out\[$chain\] is [expr {$kind eq "port" ? "fed by scan_in\[$source\] with no flop" : $source}]"
    continue
  }
  set order {}
  set stages 0
  set inverted $inversions
  while {$kind eq "flop"} {
    if {[info exists chain_of($source)]} {
      lappend failures "chain $chain runs into chain $chain_of($source) at $source"
      break
    }
    set chain_of($source) $chain
    set order [linsert $order 0 $source]
    incr stages
    # the scan flop has only QN, so every stage inverts
    incr inverted
    lassign [trace_back $scan_input($source)] kind next inversions
    incr inverted $inversions
    if {$kind eq "broken"} {
      lappend failures "chain $chain is cut at the scan input of $source, $next"
    } elseif {$kind eq "port" && $next != $chain} {
      lappend failures "chain $chain starts at scan_in\[$next\]"
    }
    set source $next
  }
  if {$kind ne "port"} {
    continue
  }
  set invert [expr {$inverted % 2}]
  puts [format "chain %d: %5d flops, scan_out %s" $chain $stages [expr {$invert ? "inverted" : "true"}]]
  lappend arguments "+chain${chain}_length=$stages" "+chain${chain}_invert=$invert"
  lappend listing [concat $chain $order]
  incr total $stages
}

if {$total != [llength $flops]} {
  lappend failures "chains hold $total of [llength $flops] scan flops"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}

set file [open $stem.args w]
puts $file [join $arguments " "]
close $file
set file [open $stem.txt w]
puts $file [join $listing \n]
close $file
puts "$total scan flops in $chains chains"
