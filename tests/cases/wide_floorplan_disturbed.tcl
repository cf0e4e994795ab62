#!/usr/bin/env tclsh
# A copy of a wide layout with faults that the floorplan check must refuse, each given as one argument:
# swap:A:B trades the places of two pin groups pin for pin (eng1_ and eng2_, say), north:PORT moves a pin
# to the north edge, unchained:FLOP renames a spare flop so that it is a flop in no chain, and
# clocked:FLOP puts a spare flop's clock pin on a net of the clock tree.
if {[llength $argv] < 3} {
  puts stderr "usage: wide_floorplan_disturbed.tcl LAYOUT.def OUTPUT.def CASE..."
  exit 2
}
set cases [lassign $argv input output]

proc give_up {message} {
  puts stderr $message
  exit 1
}

set file [open $input]
set lines [split [read $file] \n]
close $file

# sections, the die and the placed point of every pin
set die {}
set pin {}
set index 0
foreach line $lines {
  incr index
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(PINS|COMPONENTS|NETS)\s+\d+} $line -> section]} {
    set start($section) [expr {$index - 1}]
  } elseif {[regexp {^END (PINS|COMPONENTS|NETS)} $line -> section]} {
    set end($section) [expr {$index - 1}]
  } elseif {[info exists start(PINS)] && ![info exists end(PINS)]} {
    if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
      set pin $name
    } elseif {$pin ne {} && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
      set placed($pin) [list [expr {$index - 1}] $x $y]
      set pin {}
    }
  }
}
if {![llength $die]} {
  give_up "no DIEAREA in $input"
}
foreach section {PINS COMPONENTS NETS} {
  if {![info exists start($section)] || ![info exists end($section)]} {
    give_up "no complete $section section in $input"
  }
}

proc move_pin {name x y} {
  lassign $::placed($name) row
  set line [lindex $::lines $row]
  regsub {(\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+} $line "\\1$x $y" line
  lset ::lines $row $line
}

# the row in a section where the statement of NAME begins
proc statement_row {section name} {
  for {set row $::start($section)} {$row < $::end($section)} {incr row} {
    if {[regexp {^\s*-\s+(\S+)} [lindex $::lines $row] -> found] && $found eq $name} {
      return $row
    }
  }
  give_up "no $name in $section"
}

foreach case $cases {
  set words [split $case :]
  switch -- [lindex $words 0] {
    swap {
      lassign $words -> first second
      set swapped 0
      foreach name [array names placed $first*] {
        set other $second[string range $name [string length $first] end]
        if {![info exists placed($other)]} {
          give_up "$name has no counterpart $other"
        }
        lassign $placed($name) -> x y
        lassign $placed($other) -> other_x other_y
        move_pin $name $other_x $other_y
        move_pin $other $x $y
        incr swapped
      }
      if {!$swapped} {
        give_up "no pins of group $first"
      }
      puts "swap: $swapped pins of $first traded places with those of $second"
    }
    north {
      set name [lindex $words 1]
      if {![info exists placed($name)]} {
        give_up "no placed pin $name"
      }
      lassign $placed($name) -> x y
      lassign $die -> y0 -> y1
      set y [expr {$y0 + $y1 - $y}]
      move_pin $name $x $y
      puts "north: $name moved to ($x $y)"
    }
    unchained {
      set flop [lindex $words 1]
      set renamed unchained_$flop
      statement_row COMPONENTS $flop
      set count 0
      for {set row $start(COMPONENTS)} {$row < $end(NETS)} {incr row} {
        set line [lindex $lines $row]
        incr count [regsub -all "(^|\[ (\])$flop " $line "\\1$renamed " line]
        lset lines $row $line
      }
      puts "unchained: $flop renamed $renamed in $count places"
    }
    clocked {
      set flop [lindex $words 1]
      set clock {}
      set tie {}
      set net {}
      for {set row $start(NETS)} {$row < $end(NETS)} {incr row} {
        set line [lindex $lines $row]
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
          set net $name
        }
        if {$clock eq {} && [string match clknet_* $net] && [regexp {\(\s*\S+\s+CLK\s*\)} $line]} {
          set clock $net
        }
        if {[regexp "\\(\\s*$flop\\s+CLK\\s*\\)" $line]} {
          set tie $net
          regsub "\\(\\s*$flop\\s+CLK\\s*\\)" $line {} line
          lset lines $row $line
        }
      }
      if {$clock eq {} || $tie eq {}} {
        give_up "no clock net, or no net on the clock pin of $flop"
      }
      set row [statement_row NETS $clock]
      set line [lindex $lines $row]
      regsub {^(\s*-\s+\S+)} $line "\\1 ( $flop CLK )" line
      lset lines $row $line
      puts "clocked: $flop CLK moved from $tie to $clock"
    }
    default {
      give_up "no case $case"
    }
  }
}

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
