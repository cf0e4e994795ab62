# Trial changes for the held-wiring route, written as a patch stage would write them. gate moves one
# input of each of the REVC_TRIAL_MOVES two-input gates nearest the middle of the die to a neighbour's
# output net, so two nets change for each. spare wires in the NAND2 of the spare cluster nearest the
# middle: its inputs leave the tie net for two neighbours' output nets, and its output, on a new net,
# takes over one input of a logic cell, and the cluster's flop is clocked from the nearest leaf clock net,
# so six nets change.
set start $::env(REVC_TRIAL_START)
set out $::env(REVC_TRIAL_OUT)
set case $::env(REVC_TRIAL_CASE)
file mkdir $out

read_db $start.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {3 * [$block getDbUnitsPerMicron]}]

proc usable {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
    && [$net getWire] ne "NULL" && ![string match *tie* [$net getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# output nets of logic cells near a point, nearest first
proc nearby_nets {x y} {
  set found {}
  foreach inst [$::block getInsts] {
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance > 2 * $::reach || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [usable [$iterm getNet]]} {
        lappend found [list $distance [$iterm getNet]]
      }
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc spare_change {} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_c\d+_nand2_0$} [$inst getName]]} {
      lassign [centre $inst] x y
      lappend spares [list [expr {abs($x - $::middle_x) + abs($y - $::middle_y)}] $inst]
    }
  }
  if {![llength $spares]} {
    error "the database has no spare NAND2"
  }
  set spare [lindex [lsort -integer -index 0 $spares] 0 1]
  lassign [centre $spare] x y
  set tie [[$spare findITerm A] getNet]
  set nets [nearby_nets $x $y]
  lassign $nets first second
  set load {}
  foreach net [lrange $nets 2 end] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [llength [$net getITerms]] > 2 && ![string match spare_* [[$iterm getInst] getName]]} {
        set load $iterm
        break
      }
    }
    if {$load ne {}} {
      break
    }
  }
  if {$second eq {} || $load eq {}} {
    error "too few logic nets near [$spare getName]"
  }
  set old [$load getNet]
  set output [odb::dbNet_create $::block revc_trial_spare_out]
  # the spares and their tie net are held by dont_touch, which is put back after the edit
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net} [list A $first B $second Y $output] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "[$spare getName]/$pin on [$net getName]"
  }
  $load disconnect
  $load connect $output
  puts "[[$load getInst] getName]/[[$load getMTerm] getName] moved from [$old getName] to [$output getName]"

  # the cluster's flop on the leaf clock net of the nearest register
  set flop [$::block findInst [string map {nand2_0 sdfh_0} [$spare getName]]]
  set leaf {}
  set nearest {}
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match spare_* [$inst getName]] || [$clock getNet] eq "NULL"
        || ![string match clknet_leaf_* [[$clock getNet] getName]]} {
      continue
    }
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set leaf [$clock getNet]
    }
  }
  $flop setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  puts "[$flop getName]/CLK on [$leaf getName]"
  foreach inst [list $spare $flop] {
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  list [$tie getName] [$first getName] [$second getName] [$old getName] [$output getName] [$leaf getName]
}

if {$case eq "spare"} {
  set changed [spare_change]
} else {
  # gates by their distance from the middle of the die
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    lappend gates [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $inst]
  }

  set moves $::env(REVC_TRIAL_MOVES)
  set used [dict create]
  set changed {}
  foreach entry [lsort -integer -index 0 $gates] {
    if {[llength $changed] >= 2 * $moves} {
      break
    }
    set inst [lindex $entry 1]
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A1]
    }
    if {$pin eq "NULL"} {
      continue
    }
    set old [$pin getNet]
    if {![usable $old] || [llength [$old getITerms]] < 3 || [dict exists $used [$old getName]]} {
      continue
    }
    set own [[$inst findITerm Y] getNet]
    lassign [centre $inst] x y
    set new {}
    foreach net [nearby_nets $x $y] {
      if {$net ne $old && $net ne $own && ![dict exists $used [$net getName]]} {
        set new $net
        break
      }
    }
    if {$new eq {}} {
      continue
    }
    $pin disconnect
    $pin connect $new
    puts "[$inst getName]/[[$pin getMTerm] getName] moved from [$old getName] to [$new getName]"
    foreach net [list $old $new] {
      dict set used [$net getName] 1
      lappend changed [$net getName]
    }
  }
  if {[llength $changed] < 2 * $moves} {
    error "only [expr {[llength $changed] / 2}] of $moves gates near the middle of the die have a neighbour to connect to"
  }
}

write_db $out/patched.odb
write_def $out/patched.def
set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort -unique $changed] \n]
close $channel
