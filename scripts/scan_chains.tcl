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

# input ports, where the clocks are traced to
foreach {-> ports} [regexp -all -inline {\minput\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);} $text] {
  foreach port [split $ports ,] {
    set input_port([string trim $port]) 1
  }
}

# drivers by net: scan flops, buffers and inverters, clock gates, and other cells for the messages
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
  foreach pin {SI QN Y A CLK GCLK} {
    if {![dict exists $pins $pin]} {
      dict set pins $pin ""
    }
  }
  if {[regexp {^SDFH} $master]} {
    lappend flops $name
    set scan_input($name) [dict get $pins SI]
    set clock_input($name) [dict get $pins CLK]
    set flop_of([dict get $pins QN]) $name
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set buffer_of([dict get $pins Y]) [list $name [string match *INV* $master] [dict get $pins A]]
  } elseif {[regexp {^ICG} $master]} {
    set gate_of([dict get $pins GCLK]) [list $name [dict get $pins CLK]]
  } elseif {[regexp {^TIELO} $master] && [dict exists $pins L]} {
    set tie_low([dict get $pins L]) $name
    set other_of([dict get $pins L]) "$master $name"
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

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set step 0} {$step < 1000} {incr step} {
    if {[info exists ::input_port($net)]} {
      return [list port $net]
    }
    if {[info exists ::buffer_of($net)]} {
      set net [lindex $::buffer_of($net) 2]
    } elseif {[info exists ::gate_of($net)]} {
      set net [lindex $::gate_of($net) 1]
    } elseif {$net eq ""} {
      return [list broken "unconnected"]
    } elseif {[info exists ::other_of($net)]} {
      return [list broken "driven by $::other_of($net)"]
    } else {
      return [list broken "driven by nothing ($net)"]
    }
  }
  return [list broken "a loop of buffers"]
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
  # every flop of a chain must hang on one clock port, or the chain cannot shift
  set clocks [dict create]
  foreach flop $order {
    lassign [clock_port $clock_input($flop)] kind clock
    if {$kind ne "port"} {
      lappend failures "the clock of $flop in chain $chain is $clock"
      continue
    }
    dict lappend clocks $clock $flop
  }
  if {[dict size $clocks] > 1} {
    set counts {}
    set fewest {}
    dict for {clock members} $clocks {
      lappend counts "[llength $members] on $clock"
      if {$fewest eq {} || [llength $members] < [llength [dict get $clocks $fewest]]} {
        set fewest $clock
      }
    }
    set named [dict get $clocks $fewest]
    set more [expr {[llength $named] > 10 ? " and [expr {[llength $named] - 10}] more" : ""}]
    lappend failures "chain $chain mixes clocks ([join $counts {, }]): on $fewest [join [lrange $named 0 9] {, }]$more"
  }
  set invert [expr {$inverted % 2}]
  puts [format "chain %d: %5d flops, scan_out %s, clock %s" $chain $stages [expr {$invert ? "inverted" : "true"}] \
    [join [dict keys $clocks] " and "]]
  lappend arguments "+chain${chain}_length=$stages" "+chain${chain}_invert=$invert"
  lappend listing [concat $chain $order]
  incr total $stages
}

# Spare flops stay out of the chains, with the clock pin on a tie-low net, until an ECO uses them. Every
# other flop, a used spare included, must be in a chain.
set unchained {}
set spares 0
foreach flop $flops {
  if {[info exists chain_of($flop)]} continue
  if {![string match spare_* [string trimleft $flop \\]]} {
    lappend unchained $flop
  } elseif {[info exists tie_low($clock_input($flop))]} {
    incr spares
  } else {
    lappend failures "spare scan flop $flop is in no chain, and its clock pin is on\
      [expr {$clock_input($flop) eq "" ? "no net" : "$clock_input($flop), not a tie-low net"}]"
  }
}
if {[llength $unchained]} {
  set more [expr {[llength $unchained] > 10 ? " and [expr {[llength $unchained] - 10}] more" : ""}]
  lappend failures "[llength $unchained] of [llength $flops] scan flops in no chain: [join [lrange $unchained 0 9] {, }]$more"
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
puts "$total scan flops in $chains chains[expr {$spares ? ", $spares spare scan flops apart with their clocks tied low" : ""}]"
