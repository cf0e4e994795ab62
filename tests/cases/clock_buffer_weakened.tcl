#!/usr/bin/env tclsh
# A copy of a DEF in which one leaf clock buffer takes a weak master. Wires and placement are kept, so
# the copy serves the clock slew check and nothing else.
# The weak master's pins are smaller than the strong one's, and a route that lands on the lost part
# of a pin leaves its net open, which extraction cannot follow. The buffer chosen is therefore the
# first leaf buffer whose via and M1 contacts near the cell all fall on the weak master's pins.
if {[llength $argv] != 4} {
  puts stderr "usage: clock_buffer_weakened.tcl LAYOUT.def CELLS.lef MASTER OUTPUT.def"
  exit 2
}
lassign $argv layout cells weak output

# pin shapes of the weak master, in microns
set in [open $cells]
set inside 0
set pin {}
set shapes {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set inside [expr {$name eq $weak}]
  } elseif {!$inside} {
    continue
  } elseif {[regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)} $line -> height]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin {}
  } elseif {$pin ne {} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^\s*END\s+LIBRARY} $line]} {
    break
  }
}
close $in
if {![info exists height] || ![dict exists $shapes A] || ![dict exists $shapes Y]} {
  puts stderr "$cells: no buffer $weak with pins A and Y"
  exit 1
}

# leaf buffers and the nets on their pins
set in [open $layout]
set lines [split [read $in] \n]
close $in
set section {}
set buffers {}
set net {}
set routes {}
set index -1
foreach line $lines {
  incr index
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> scale]} {
  } elseif {[regexp {^\s*(COMPONENTS|NETS)\s} $line -> section]} {
  } elseif {[regexp {^\s*END\s+(COMPONENTS|NETS)} $line]} {
    set section {}
  } elseif {$section eq "COMPONENTS"
            && [regexp {^\s*-\s+(clkbuf_leaf_\S+)\s+(\S+).*PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $line \
                  -> name master x y orient]} {
    dict set buffers $name [list $index $master $x $y $orient]
  } elseif {$section eq "NETS"} {
    append net " " $line
    if {[string match "*;" [string trimright $line]]} {
      foreach {-> instance term} [regexp -all -inline {\(\s*(clkbuf_leaf_\S+)\s+(\S+)\s*\)} $net] {
        dict set routes $instance $term $net
      }
      set net {}
    }
  }
}
if {![info exists scale]} {
  puts stderr "$layout: no UNITS DISTANCE"
  exit 1
}

# points where a route meets M1: the lower end of every VIA12 and the ends of M1 wires
proc contacts {net} {
  set start [string first "+ ROUTED" $net]
  if {$start < 0} {
    return {}
  }
  set routing [regsub -all {RECT\s*\([^)]*\)|MASK\s+\d+} [string range $net $start+8 end] {}]
  set points {}
  foreach statement [split [string map {" NEW " \x01 ";" \x01 " + " \x01} " $routing "] \x01] {
    set layer [lindex $statement 0]
    set xy {}
    set path {}
    foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $statement] {
      if {$x eq "*"} { set x [lindex $xy 0] }
      if {$y eq "*"} { set y [lindex $xy 1] }
      set xy [list $x $y]
      lappend path $xy
    }
    if {[regexp {\)\s*VIA12\S*\s*$} $statement]} {
      lappend points [lindex $path end]
    }
    if {$layer eq "M1"} {
      lappend points {*}$path
    }
  }
  return $points
}

proc covered {point rectangles} {
  lassign $point x y
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Contacts within a micron of the cell origin count as the buffer's own. Another cell's pin in that
# window only rules the candidate out.
set chosen {}
dict for {name buffer} $buffers {
  lassign $buffer index master x y orient
  if {$orient ni {N FS} || ![dict exists $routes $name A] || ![dict exists $routes $name Y]} continue
  set fits 1
  foreach term {A Y} {
    set rectangles {}
    foreach shape [dict get $shapes $term] {
      lassign $shape x1 y1 x2 y2
      if {$orient eq "FS"} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend rectangles [list [expr {$x + round($x1 * $scale)}] [expr {$y + round($y1 * $scale)}] \
        [expr {$x + round($x2 * $scale)}] [expr {$y + round($y2 * $scale)}]]
    }
    set near 0
    foreach point [contacts [dict get $routes $name $term]] {
      lassign $point px py
      if {$px < $x || $px > $x + $scale || $py < $y || $py > $y + round($height * $scale)} continue
      incr near
      if {![covered $point $rectangles]} {
        set fits 0
      }
    }
    if {!$near} {
      set fits 0
    }
  }
  if {$fits} {
    set chosen $name
    break
  }
}
if {$chosen eq {}} {
  puts stderr "$layout: no leaf clock buffer whose routes land on the pins of $weak"
  exit 1
}

lassign [dict get $buffers $chosen] index strong
set line [lindex $lines $index]
regsub "^(\\s*-\\s+$chosen\\s+)$strong" $line "\\1$weak" line
set out [open $output w]
puts -nonewline $out [join [lreplace $lines $index $index $line] \n]
close $out
puts "$chosen $strong $weak"
