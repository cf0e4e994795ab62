set block [ord::get_db_block]

# the port behind a clock net, through the buffers of the tree; gated branches have none
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# leaf buffers of the free register tree
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0} continue
  set port [clock_port $net]
  if {$port ne ""} {
    dict lappend leaves $port [$driver getInst]
  }
}

# Each bank gets a buffer of its own on the free site nearest its clock pin, held there while the
# placement is legalized around it. It is then driven from the net above the leaf buffer nearest to it,
# so that it is a twin of that leaf and clocks the bank with the registers that the bank feeds.
set master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set width [$master getWidth]
set height [$master getHeight]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set buffers {}
set index 0
foreach entry $::bank_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $step * $step}]
    set y [$box yMin]
    foreach tap $taps {
      if {[$tap yMin] == $y && [$tap xMax] > $x && [$tap xMin] < $x + $width} {
        set x [expr {[$tap xMax] + ($pin_x < [$tap xMin] ? -$width - [$tap dx] : 0)}]
        set x [expr {[$box xMin] + ($x - [$box xMin] + $step - 1) / $step * $step}]
      }
    }
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best [list $x $y [$row getOrient]]
      set best_distance $distance
    }
  }
  lassign $best x y orient
  set buffer [odb::dbInst_create $block $master clkbuf_bank_$index]
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus LOCKED
  lappend buffers [list $buffer $root $name]
  incr index
}
global_connect
detailed_placement

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach entry $buffers {
  lassign $entry buffer root name
  lassign [$buffer getLocation] buffer_x buffer_y
  set nearest ""
  set nearest_distance inf
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  set pin_distance [expr {abs($buffer_x + $width / 2 - $pin_x) + abs($buffer_y + $height / 2 - $pin_y)}]
  puts [format "clock tree: %s clocked by %s, %.1f um from its pin, %.1f um from %s" $name [$buffer getName] \
    [expr {$pin_distance / double($dbu)}] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement
set ::clock_report_stage 4_cts
source $::env(CLOCK_REPORT_TCL)

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
