#!/usr/bin/env tclsh
if {[llength $argv] < 4} {
  puts stderr "usage: spare_report.tcl BANNED_CELLS.txt REACH_UM LAYOUT.def LEF..."
  exit 2
}
set lefs [lassign $argv listing reach def]
if {![string is double -strict $reach] || $reach <= 0} {
  puts stderr "the reach $reach is not a distance"
  exit 2
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# both readings of the ban: the derived list, and BUFx2 and BUFx3 by name
set file [open $listing]
foreach cell [split [read $file] \n] {
  if {$cell ne {}} {
    set banned($cell) 1
  }
}
close $file
if {![array size banned]} {
  fail "no cells in $listing"
}
proc is_banned {master} {
  expr {[info exists ::banned($master)] || [regexp {^BUFx[23]_} $master]}
}

# sizes and signal pins of every master
foreach lef $lefs {
  set file [open $lef]
  set macro {}
  set pin {}
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      SIZE { if {$macro ne {}} { set size($macro) [list [lindex $words 1] [lindex $words 3]] } }
      PIN { set pin [lindex $words 1]; dict set signal_pins($macro) $pin INPUT }
      DIRECTION { if {$pin ne {}} { dict set signal_pins($macro) $pin [lindex $words 1] } }
      USE { if {$pin ne {} && [lindex $words 1] in {POWER GROUND}} { dict unset signal_pins($macro) $pin } }
      END { if {[lindex $words 1] eq $pin} { set pin {} } elseif {[lindex $words 1] eq $macro} { set macro {} } }
    }
  }
  close $file
}
if {![array size size]} {
  fail "no macro sizes in $lefs"
}

# components and the pins of each net
set file [open $def]
set units 0
set section {}
set statement {}
set spares {}
set logic {}
set net_pins [dict create]
set head 0
while {[gets $file line] >= 0} {
  if {$section eq {}} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*(COMPONENTS|NETS)\s+\d+\s*;} $line -> section]} {
      set statement {}
    }
    continue
  }
  if {[regexp {^\s*END\s+(COMPONENTS|NETS)} $line]} {
    set done($section) 1
    set section {}
    continue
  }
  set trimmed [string trim $line]
  if {$section eq "NETS"} {
    if {[string index $trimmed 0] eq "-"} {
      if {$statement ne {}} {
        fail "$def: a net before [string range $trimmed 0 80] does not end"
      }
      set statement $trimmed
      set head 1
    } elseif {$head} {
      append statement " " $trimmed
    }
    if {$head && [regexp {^(.*?)(^|\s)\+(\s|$)} $statement -> before]} {
      set statement $before
      set head 0
    }
    if {[string index $trimmed end] ne ";"} {
      continue
    }
    if {![regexp {^-\s+(\S+)(.*?);?$} $statement -> name rest]} {
      fail "$def: cannot read net [string range $statement 0 80]"
    }
    set statement {}
    set head 0
    if {[string first spare_ $rest] >= 0} {
      dict set net_pins $name [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} $rest]
    }
    continue
  }
  append statement " " $trimmed
  if {![string match *\; $statement]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);$} $statement -> name master rest]} {
    fail "$def: cannot read component [string range $statement 0 80]"
  }
  set statement {}
  if {[regexp {^(TAPCELL|ENDCAP|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]} continue
  if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient]} {
    fail "$def: component $name is not placed"
  }
  if {![info exists size($master)]} {
    fail "no LEF gives the size of $master"
  }
  lassign $size($master) width height
  if {$orient in {E W FE FW}} {
    lassign [list $width $height] height width
  }
  set cell [list $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $width $height]
  if {[string match spare_* $name]} {
    lappend spares $cell
  } else {
    lappend logic $cell
  }
}
close $file
if {![info exists done(COMPONENTS)] || ![info exists done(NETS)] || !$units} {
  fail "$def: no complete COMPONENTS and NETS sections"
}
if {![llength $spares]} {
  fail "$def holds no spare cells"
}
if {![llength $logic]} {
  fail "$def holds no logic cells"
}

set failures {}

# kinds and clusters
set masters [dict create]
set clusters [dict create]
foreach cell $spares {
  lassign $cell name master x y width height
  dict incr masters $master
  if {[is_banned $master]} {
    lappend failures "spare $name is $master, a banned master"
  }
  if {![regexp {^spare_(c\d+)_} $name -> cluster]} {
    lappend failures "spare $name names no cluster"
    continue
  }
  dict lappend clusters $cluster [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set cluster_of($name) $cluster
  set master_of($name) $master
}

# A spare pin may only be on a net that holds pins of its own cluster alone and is driven by that
# cluster's tie cell.
set tied [dict create]
dict for {net pins} $net_pins {
  set drivers {}
  set owners {}
  set members {}
  foreach pin $pins {
    lassign [regexp -all -inline {[^()\s]+} $pin] instance terminal
    set instance [string map {\\ {}} $instance]
    if {[info exists cluster_of($instance)]} {
      lappend owners $cluster_of($instance)
      lappend members [list $instance $terminal]
      set master $master_of($instance)
      if {![info exists signal_pins($master)] || ![dict exists $signal_pins($master) $terminal]} {
        lappend failures "spare $instance has no signal pin $terminal"
        continue
      }
      if {[dict get $signal_pins($master) $terminal] eq "OUTPUT"} {
        lappend drivers [list [regexp {^TIE(HI|LO)} $master] $instance]
      }
    } else {
      lappend owners logic
      if {$instance eq "PIN"} {
        lappend drivers {0 port}
      }
    }
  }
  set owners [lsort -unique $owners]
  set own [expr {[llength $owners] == 1 && [lindex $owners 0] ne "logic" && [llength $drivers] == 1
    && [lindex $drivers 0 0]}]
  foreach member $members {
    lassign $member instance terminal
    if {$own} {
      dict set tied $instance $terminal 1
    } else {
      lappend failures "spare $instance pin $terminal on net $net, which is not its cluster's tie net"
    }
  }
}
foreach cell $spares {
  set name [lindex $cell 0]
  set master [lindex $cell 1]
  if {![info exists signal_pins($master)]} continue
  dict for {terminal direction} $signal_pins($master) {
    if {$direction eq "INPUT" && ![dict exists $tied $name $terminal]} {
      lappend failures "spare $name input $terminal is not on its cluster's tie net"
    }
  }
}

# reach: each logic cell's centre to the centre of the box around the nearest cluster
set centres {}
set extent {0 0}
dict for {cluster boxes} $clusters {
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  set extent [list [expr {max([lindex $extent 0], $x_max - $x_min)}] [expr {max([lindex $extent 1], $y_max - $y_min)}]]
}
set distances {}
set farthest {}
set largest -1
set beyond 0
foreach cell $logic {
  lassign $cell name master x y width height
  set x [expr {$x + $width / 2}]
  set y [expr {$y + $height / 2}]
  set nearest Inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  lappend distances $nearest
  if {$nearest > $reach} {
    incr beyond
  }
  if {$nearest > $largest} {
    set largest $nearest
    set farthest [string map {\\ {}} $name]
  }
}
set distances [lsort -real $distances]
set percentile [lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}]]
if {$beyond} {
  lappend failures [format "%d logic cells farther than %s um from a cluster, the farthest %s at %.2f um" \
    $beyond $reach $farthest $largest]
}

set sizes [lmap {cluster boxes} $clusters {llength $boxes}]
puts "layout        $def"
puts [format "spare cells   %d in %d clusters of %d to %d cells, %.2f%% of the %d logic cells" [llength $spares] \
  [dict size $clusters] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
  [expr {100.0 * [llength $spares] / [llength $logic]}] [llength $logic]]
foreach {master count} [lsort -stride 2 $masters] {
  puts [format "  %-22s %5d" $master $count]
}
puts [format "cluster extent at most %.2f um wide and %.2f um high" {*}$extent]
puts [format "distance from a logic cell's centre to the nearest cluster's centre (straight line, centre of the\
box around the cluster's cells): largest %.2f um (%s), 99%% within %.2f um, limit %s um" $largest $farthest \
  $percentile $reach]
foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS [llength $spares] spare cells in [dict size $clusters] clusters, tied to their own clusters, none banned,\
every logic cell within $reach um of a cluster"
