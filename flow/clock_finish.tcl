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

# nearest free site of a row to a point, clear of the taps
set ::taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend ::taps [$inst getBBox]
  }
}
proc nearest_site {master pin_x pin_y {both_sides 0}} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $step * $step}]
    set y [$box yMin]
    foreach tap $::taps {
      if {[$tap yMin] == $y && [$tap xMax] > $x && [$tap xMin] < $x + $width} {
        set x [expr {[$tap xMax] + ($pin_x < [$tap xMin] ? -$width - [$tap dx] : 0)}]
        if {$both_sides && ($x < [$box xMin] || $x + $width > [$box xMax])} {
          set x [expr {$pin_x < [$tap xMin] ? [$tap xMax] : [$tap xMin] - $width}]
        }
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

  # A pin beyond the end caps, such as one on the west edge or the park SRAM's clock pin at the end of
  # its rows, finds no site on the side of the cap that faces it, so the other side is taken.
  set reach [expr {5 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  if {!$both_sides && ($best eq "" || $best_distance > $reach)} {
    return [nearest_site $master $pin_x $pin_y 1]
  }
  return $best
}

# A buffer on the site nearest the clk pin takes the wire to the root of the tree, which the tree
# builder places near the middle of the core. The port then drives a short net, and its slew no longer
# depends on the chip's driver.
set master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [odb::dbNet_create $block clknet_port_clk]
$root_net setSigType CLOCK
if {[$port_net getNonDefaultRule] ne "NULL"} {
  $root_net setNonDefaultRule [$port_net getNonDefaultRule]
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set port_buffer [odb::dbInst_create $block $master clkbuf_port_clk]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
lassign [nearest_site $master $port_x $port_y] x y orient
$port_buffer setOrient $orient
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus LOCKED

# Each bank gets a buffer of its own on the free site nearest its clock pin, held there while the
# placement is legalized around it. It is then driven from the net above the leaf buffer nearest to it,
# so that it is a twin of that leaf and clocks the bank with the registers that the bank feeds.
set master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set width [$master getWidth]
set height [$master getHeight]
set buffers {}
set index 0
foreach entry $::bank_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [nearest_site $master $pin_x $pin_y] x y orient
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

# The tree builder gives each clock gate a root buffer of its own branch but never sizes the gate,
# since every gate is barred from the flow. Each gate is swapped here for the smallest drive whose
# output edge meets the aim at the slow corner, then the rows are legalized again.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_aim $::env(CLOCK_GATE_SLEW)
set gate_drives {}
foreach cell [get_cells -filter "ref_name =~ ICGx*"] {
  if {![regexp {^ICGx[0-9]+(_ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] -> suffix]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach size $gate_sizes {
    replace_cell $cell $size$suffix
    if {[get_property $output slew_max] <= $gate_aim} break
  }
  dict incr gate_drives $size
}
puts "clock tree: gate drives $gate_drives for an output slew of $gate_aim ps"

# The tree builder aims its slew at the register pins only, and the bank buffers hang on nets far
# from the leaves that it sized those nets for. Nets between tree cells whose slowest pin misses the
# aim get a stronger driver, from the leaves up, so that each net above sees the loads below it as
# they end.
set tree_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_aim $::env(CLOCK_NET_SLEW)
set tree_nets {}
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets {*}[get_nets -quiet [get_full_name $source]]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree_nets $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
set upsized 0
foreach net [lreverse $tree_nets] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} continue
  set cell [get_cells -of_objects $driver]
  set size [lsearch -exact $tree_sizes [get_property $cell ref_name]]
  if {$size < 0} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set sinks 0
  foreach pin $loads {
    if {![regexp {^(BUF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr sinks
    }
  }
  if {$sinks} continue
  while {$size < [llength $tree_sizes] - 1 && [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] > $tree_aim} {
    incr size
    replace_cell $cell [lindex $tree_sizes $size]
    incr upsized
  }
}
puts "clock tree: $upsized steps of upsizing for a net slew of $tree_aim ps"
detailed_placement
estimate_parasitics -placement
set ::clock_report_stage 4_cts
source $::env(CLOCK_REPORT_TCL)

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
