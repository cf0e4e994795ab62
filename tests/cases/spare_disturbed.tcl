#!/usr/bin/env tclsh
# A copy of the tape-out DEF with one fault in the spares of one cluster, which the spare report must
# refuse. output puts a NAND2 output on the first logic net, input moves a NAND2 input from its tie net
# to that net, banned makes the buffer a BUFx3 and an inverter an INVxp67, and moved puts every cell of
# the cluster on the origin of another cluster.
if {[llength $argv] != 4} {
  puts stderr "usage: spare_disturbed.tcl LAYOUT.def output|input|banned|moved CLUSTER OUTPUT.def"
  exit 2
}
lassign $argv def case cluster output
set prefix spare_${cluster}_

set file [open $def]
set text [read $file]
close $file

proc give_up {message} {
  puts stderr $message
  exit 1
}

# the span of the statement that starts with "- NAME " in a section
proc statement {section name} {
  set start [string first "\n$section " $::text]
  set end [string first "\nEND $section" $::text $start]
  if {$start < 0 || $end < 0} {
    give_up "no $section section"
  }
  set position $start
  while {[set found [string first "- $name " $::text $position]] >= 0 && $found < $end} {
    set line_start [expr {[string last "\n" $::text $found] + 1}]
    if {[string trim [string range $::text $line_start $found-1]] eq ""} {
      return [list $found [string first ";" $::text $found]]
    }
    set position [expr {$found + 1}]
  }
  give_up "no $name in $section"
}

# the first net that holds no spare
proc logic_net {} {
  set start [string first "\nNETS " $::text]
  set position $start
  while {[regexp -indices -start $position {\n\s*- (\S+) } $::text span name]} {
    set name [string range $::text {*}$name]
    set end [string first ";" $::text [lindex $span 0]]
    if {![string match spare_* $name]
        && [string first spare_ [string range $::text [lindex $span 0] $end]] < 0} {
      return $name
    }
    set position $end
  }
  give_up "no logic net"
}

proc add_pin {net instance pin} {
  lassign [statement NETS $net] start end
  set head_end [expr {[string first $net $::text $start] + [string length $net]}]
  set ::text "[string range $::text 0 $head_end-1] ( $instance $pin )[string range $::text $head_end end]"
}

proc remove_pin {net instance pin} {
  lassign [statement NETS $net] start end
  set body [string range $::text $start $end]
  if {![regsub "\\(\\s*$instance\\s+$pin\\s*\\)" $body {} body]} {
    give_up "no pin $instance $pin on $net"
  }
  set ::text [string replace $::text $start $end $body]
}

proc set_master {instance from to} {
  lassign [statement COMPONENTS $instance] start end
  set body [string range $::text $start $end]
  if {![regsub " $from " $body " $to " body]} {
    give_up "$instance is no $from"
  }
  set ::text [string replace $::text $start $end $body]
}

switch $case {
  output {
    set net [logic_net]
    add_pin $net ${prefix}nand2_0 Y
    puts "${prefix}nand2_0 Y added to $net"
  }
  input {
    set net [logic_net]
    remove_pin ${prefix}tielo ${prefix}nand2_0 A
    add_pin $net ${prefix}nand2_0 A
    puts "${prefix}nand2_0 A moved from ${prefix}tielo to $net"
  }
  banned {
    set_master ${prefix}buf_0 BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R
    set_master ${prefix}inv_0 INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_R
    puts "${prefix}buf_0 made BUFx3_ASAP7_75t_R, ${prefix}inv_0 made INVxp67_ASAP7_75t_R"
  }
  moved {
    set other [expr {$cluster eq "c1" ? "c2" : "c1"}]
    lassign [statement COMPONENTS spare_${other}_sdfh_0] start end
    if {![regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)} [string range $text $start $end] -> x y]} {
      give_up "spare_${other}_sdfh_0 is not placed"
    }
    set moved 0
    set position [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text $position]
    while {[regexp -indices -start $position "\\n\\s*- ${prefix}\\S+ " $text span] && [lindex $span 0] < $last} {
      set end [string first ";" $text [lindex $span 0]]
      set body [regsub {\(\s*-?\d+\s+-?\d+\s*\)} [string range $text [lindex $span 0] $end] "( $x $y )"]
      set text [string replace $text [lindex $span 0] $end $body]
      set position [expr {[lindex $span 0] + [string length $body]}]
      incr moved
    }
    if {!$moved} {
      give_up "no cells of cluster $cluster"
    }
    puts "$moved cells of cluster $cluster moved onto spare_${other}_sdfh_0"
  }
  default {
    give_up "no case $case"
  }
}

set file [open $output w]
puts -nonewline $file $text
close $file
