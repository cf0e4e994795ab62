#!/usr/bin/env tclsh
# A copy of a netlist in which the branch of one register's output into the data cone of another
# register is inverted: an inverter is put between each net of the source's buffer tree and the gates
# of the cone that read it. Used with the select register of the noncanonical check, the copy takes
# the other check whatever the register holds.
if {[llength $argv] != 4} {
  puts stderr "usage: selection_inverted.tcl NETLIST.v SOURCE_PATTERN FLAG_PATTERN OUTPUT.v"
  exit 2
}
lassign $argv netlist source_pattern flag_pattern output
set outputs {Y QN Q GCLK CON SN H L}

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# pins of every instance, drivers and loads by net
set index -1
set first_instance -1
foreach statement $statements {
  incr index
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire}} continue
  if {$first_instance < 0} {
    set first_instance $index
  }
  set where($name) $index
  set master_of($name) $master
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins($name) $pin $net
    if {$net eq ""} continue
    if {$pin in $outputs} {
      set driver($net) $name
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
}

proc one {pattern} {
  set found [lmap name [array names ::master_of] {
    expr {[regexp {^SDFH} $::master_of($name)] && [string match $pattern [string trimleft $name \\]] ? $name : [continue]}
  }]
  if {[llength $found] != 1} {
    puts stderr "[llength $found] scan flops match $pattern, not one"
    exit 1
  }
  return [lindex $found 0]
}
set source [one $source_pattern]
set flag [one $flag_pattern]
if {![dict exists $pins($source) QN] || ![dict exists $pins($flag) D]} {
  puts stderr "$source has no QN or $flag no D"
  exit 1
}

# the source's output and every copy of it through buffers and inverters
set tree([dict get $pins($source) QN]) 1
set queue [array names tree]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {![info exists loads($net)]} continue
  foreach load $loads($net) {
    lassign $load instance pin
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master_of($instance)]} {
      set next [dict get $pins($instance) Y]
      set buffer($instance) 1
      if {![info exists tree($next)]} {
        set tree($next) 1
        lappend queue $next
      }
    }
  }
}

# the combinational cone behind the flag's data pin, up to registers, macros and ports
set seen([dict get $pins($flag) D]) 1
set queue [array names seen]
set branches {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[info exists tree($net)]} continue
  if {![info exists driver($net)]} continue
  set gate $driver($net)
  if {[regexp {^(SDFH|DFF|ICG|TIE)} $master_of($gate)] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master_of($gate)]} continue
  dict for {pin input} $pins($gate) {
    if {$pin in $outputs || $input eq ""} continue
    if {[info exists tree($input)] && ![info exists buffer($gate)]} {
      dict lappend branches $input [list $gate $pin]
    }
    if {![info exists seen($input)]} {
      set seen($input) 1
      lappend queue $input
    }
  }
}
if {![dict size $branches]} {
  puts stderr "no branch of [dict get $pins($source) QN] reaches the data cone of $flag"
  exit 1
}

proc net_text {net} {
  return [expr {[string index $net 0] eq "\\" ? "$net " : $net}]
}

# one inverter for each net of the tree that the cone reads
set count 0
set added {}
dict for {net readers} $branches {
  incr count
  set inverted selection_inverted_$count
  lappend added " wire $inverted" " INVx1_ASAP7_75t_R selection_inverter_$count (.A([net_text $net]), .Y($inverted))"
  foreach reader $readers {
    lassign $reader gate pin
    set row $where($gate)
    set statement [lindex $statements $row]
    regexp -indices "\\.$pin\\s*\\(\[^()\]*\\)" $statement span
    lset statements $row [string replace $statement {*}$span ".$pin\($inverted\)"]
    puts "[string trim $net] inverted into $gate pin $pin"
  }
}
set statements [linsert $statements $first_instance {*}[lmap line $added {string cat \n $line}]]

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$count inverters between [string trim $source] and the data cone of [string trim $flag]"
