# The same patch is made on the database of run 32 and, with REVB_NETLIST_ONLY set, on revision A's
# synthesized netlist, which then serves the sign-off as revision B's synthesized netlist. That copy has
# no placement and no scan, so the steps for those are left out of it.
set netlist_only [expr {[info exists ::env(REVB_NETLIST_ONLY)] && $::env(REVB_NETLIST_ONLY) ne ""}]
set stage [expr {$netlist_only ? "1_patch_netlist" : "3_patch"}]
set input $::env(REVB_START)
source eco/revb/setup.tcl
set db [ord::get_db]

# fillers
# Every start cell is locked when the new cells are legalized, so the filler has to go first.
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    incr fillers
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    error "filler [$inst getName] is left after remove_fillers"
  }
}
record "fillers removed: $fillers"

# start cells, nets and pins, which the later stages hold the change to
set channel [open $revb_db/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $channel
set channel [open $revb_db/start_nets.txt w]
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  puts $channel [list [$net getName] [$net getSigType] [lsort $pins]]
}
close $channel
set channel [open $revb_db/start_pins.txt w]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $channel [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $channel
set before [snapshot]

# revision B's netlist
set channel [open $::env(REVB_NETLIST)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
set input_ports [dict create]
set cell_of [dict create]
set pins_of [dict create]
set driver_of [dict create]
set directions [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^input\s+(\[(\d+):(\d+)\])?\s*(.+)$} $statement -> range high low names]} {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$range eq ""} {
        dict set input_ports $name 1
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set input_ports "$name\[$bit\]" 1
        }
      }
    }
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body] || $cell in {module wire output}} {
    continue
  }
  set name [string trimleft $name \\]
  dict set cell_of $name $cell
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)} $body] {
    set net [string trimleft $net \\]
    dict set pins $pin $net
    if {![dict exists $directions $cell $pin]} {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "revision B uses $cell, which the database has no master of"
      }
      dict set directions $cell $pin [[$master findMTerm $pin] getIoType]
    }
    if {[dict get $directions $cell $pin] eq "OUTPUT"} {
      dict set driver_of $net [list $name $pin]
    }
  }
  dict set pins_of $name $pins
}
record "revision B: [dict size $cell_of] instances"

# changed registers
set changed {}
set new_registers {}
foreach line [read_list $::env(REVB_CHANGED)] {
  lassign $line name kind
  if {![dict exists $cell_of $name]} {
    error "changed register $name is not in revision B's netlist"
  }
  if {$kind eq "new"} {
    if {[find_inst $name] ne "NULL"} {
      error "new register $name is already in the database"
    }
    lappend new_registers $name
  } elseif {[find_inst $name] eq "NULL"} {
    error "changed register $name is not in the database"
  }
  lappend changed $name
}
if {![llength $changed]} {
  error "the list of changed registers is empty"
}
record "changed registers: [llength $changed], new: [llength $new_registers]"

# stored polarity of each register in both syntheses
proc read_polarity {path} {
  set polarity [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] source fate instance pin inverted
    if {$fate eq "kept"} {
      dict set polarity $instance [list $pin $inverted]
    }
  }
  close $channel
  return $polarity
}
set polarity_a [read_polarity $::env(REVB_REGISTERS_A)]
set polarity_b [read_polarity $::env(REVB_REGISTERS_B)]

# whether an output pin of a register carries its stored value inverted
proc pin_inverted {polarity name pin} {
  if {![dict exists $polarity $name]} {
    error "no stored polarity of $name"
  }
  lassign [dict get $polarity $name] recorded_pin inverted
  set value [expr {$inverted eq "inverted"}]
  expr {$pin eq $recorded_pin ? $value : !$value}
}

proc unique {values what} {
  set values [lsort -unique $values]
  if {[llength $values] != 1} {
    error "$what is not one: $values"
  }
  return [lindex $values 0]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  return [odb::dbNet_create $::block $name]
}

# the clock port that reaches a register, through the tree and the clock gates
proc clock_source {inst} {
  set net [net_of $inst CLK]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $driver CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [net_of $driver A]
    } else {
      return ""
    }
  }
  return ""
}

# the pin or port that takes the chain on from a net, through buffers and inverters
proc chain_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return $iterm
    }
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      set output [net_of $inst Y]
      if {$output ne "NULL" && [chain_load $output] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

proc next_in_chain {flop} {
  set net [net_of $flop QN]
  while {1} {
    set load [chain_load $net]
    if {$load eq "" || [string match *dbBTerm* $load]} {
      return $load
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $inst
    }
    set net [net_of $inst Y]
  }
}

proc previous_in_chain {flop} {
  set net [net_of $flop SI]
  while {1} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the chain breaks at net [$net getName]"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [net_of $driver A]
  }
}

# the whole chain through a flop, from its scan_in port to its scan_out port
proc chain_of {flop} {
  set flops [list $flop]
  set previous [previous_in_chain $flop]
  while {![string match *dbBTerm* $previous]} {
    set flops [linsert $flops 0 $previous]
    set previous [previous_in_chain $previous]
  }
  set next [next_in_chain $flop]
  while {$next ne "" && ![string match *dbBTerm* $next]} {
    lappend flops $next
    set next [next_in_chain $next]
  }
  if {$next eq ""} {
    error "the chain through [$flop getName] ends on no scan_out port"
  }
  return [list [$previous getName] [$next getName] $flops]
}

# new registers
# Each is a scan flop of the master of the other registers on its clock net, on their leaf net and their
# scan enable, and joins their chain right after one of them.
set added_registers {}
foreach name $new_registers {
  set clock_b [dict get $pins_of $name CLK]
  set siblings {}
  dict for {other pins} $pins_of {
    if {$other ne $name && [dict exists $pins CLK] && [dict get $pins CLK] eq $clock_b
        && [is_register_master [dict get $cell_of $other]] && $other ni $new_registers} {
      set inst [find_inst $other]
      if {$inst eq "NULL"} {
        error "register $other, beside $name, is not in the database"
      }
      lappend siblings $inst
    }
  }
  if {![llength $siblings]} {
    error "no register of the database shares the clock of $name"
  }
  set master_name [unique [lmap inst $siblings {[$inst getMaster] getName}] "master of the registers beside $name"]
  set leaf [unique [lmap inst $siblings {[net_of $inst CLK] getName}] "leaf net of the registers beside $name"]
  set domain [unique [lmap inst $siblings {clock_source $inst}] "clock port of the registers beside $name"]
  if {$domain ne "clk"} {
    error "the registers beside $name are clocked from $domain"
  }

  set flop [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  [$flop findITerm CLK] connect [$block findNet $leaf]
  set output_b [dict get $pins_of $name QN]
  [$flop findITerm QN] connect [new_net revb_$output_b]
  if {$netlist_only} {
    record "new register [$flop getName]: $master_name, clock net $leaf"
    lappend added_registers [$flop getName]
    continue
  }
  set scan_enable [unique [lmap inst $siblings {[net_of $inst SE] getName}] "scan enable of the registers beside $name"]
  [$flop findITerm SE] connect [$block findNet $scan_enable]

  # The chain goes on after the last of a run of its siblings. A chain that holds a register of another
  # clock would break shift, so the whole chain is traced and checked.
  set after ""
  foreach inst $siblings {
    if {[next_in_chain $inst] ni $siblings} {
      set after $inst
      break
    }
  }
  if {$after eq ""} {
    error "no place in the chain for $name"
  }
  lassign [chain_of $after] chain_in chain_out chain
  foreach inst $chain {
    if {[clock_source $inst] ne $domain} {
      error "chain $chain_in holds [$inst getName], clocked from [clock_source $inst]"
    }
  }
  set load [chain_load [net_of $after QN]]
  set next [next_in_chain $after]
  $load disconnect
  $load connect [net_of $flop QN]
  [$flop findITerm SI] connect [net_of $after QN]
  lassign [chain_of $flop] chain_in chain_out chain
  set position [lsearch $chain $flop]
  record "new register [$flop getName]: $master_name, clock net $leaf, scan enable $scan_enable"
  record "scan chain $chain_in to $chain_out, [llength $chain] flops, all clocked from $domain:\
    [$flop getName] is flop [expr {$position + 1}], after [$after getName], before [$next getName]"
  lappend added_registers [$flop getName]
}

# fan-in cones in revision B
# A cone stops at registers, SRAM outputs and ports. Constants come from tie cells, which are copied.
set cone [dict create]
set leaves [dict create]
set visited [dict create]
set worklist [lmap name $changed {dict get $pins_of $name D}]
while {[llength $worklist]} {
  set worklist [lassign $worklist net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  if {[dict exists $input_ports $net]} {
    dict set leaves $net [list port $net]
    continue
  }
  if {![dict exists $driver_of $net]} {
    error "net $net of revision B has no driver"
  }
  lassign [dict get $driver_of $net] name pin
  set cell [dict get $cell_of $name]
  if {[is_register_master $cell]} {
    dict set leaves $net [list register $name $pin]
    continue
  }
  if {[[$db findMaster $cell] getType] eq "BLOCK"} {
    dict set leaves $net [list macro $name $pin]
    continue
  }
  if {[string match ICG* $cell]} {
    error "the cone of $net reaches the clock gate $name"
  }
  dict set cone $name 1
  dict for {pin input} [dict get $pins_of $name] {
    if {[dict get $directions $cell $pin] eq "INPUT"} {
      lappend worklist $input
    }
  }
}
record "cone cells copied: [dict size $cone], cone leaves: [dict size $leaves]"

# leaves on the database's nets
set net_map [dict create]
set inverted_leaves {}
set counts [dict create port 0 register 0 macro 0]
dict for {net leaf} $leaves {
  lassign $leaf kind name pin
  dict incr counts $kind
  switch $kind {
    port {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $net is not in the database"
      }
      dict set net_map $net [$bterm getNet]
    }
    macro {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "SRAM $name is not in the database"
      }
      set target [net_of $inst $pin]
      if {$target eq "NULL"} {
        set target [new_net revb_$net]
        [$inst findITerm $pin] connect $target
      }
      dict set net_map $net $target
    }
    register {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "register $name is not in the database"
      }
      set master [$inst getMaster]
      if {$name in $new_registers} {
        set database_inverted [pin_inverted $polarity_b $name QN]
        set database_pin QN
      } else {
        set database_pin [expr {[$master findMTerm $pin] ne "NULL" ? $pin : "QN"}]
        set database_inverted [pin_inverted $polarity_a $name $database_pin]
      }
      set target [net_of $inst $database_pin]
      if {$target eq "NULL"} {
        set target [new_net revb_${net}_$database_pin]
        [$inst findITerm $database_pin] connect $target
      }
      if {$database_inverted != [pin_inverted $polarity_b $name $pin]} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] revb_inv_$net]
        [$inverter findITerm A] connect $target
        set target [new_net revb_$net]
        [$inverter findITerm Y] connect $target
        lappend inverted_leaves $name
      }
      dict set net_map $net $target
    }
  }
}
record "cone leaves: [dict get $counts register] register outputs, [dict get $counts macro] SRAM outputs,\
  [dict get $counts port] ports, [llength $inverted_leaves] of opposite polarity (an inverter each)"

# cone cells with fresh names
foreach name [lsort [dict keys $cone]] {
  set cell [dict get $cell_of $name]
  set inst_name revb_$name
  if {[$block findInst $inst_name] ne "NULL"} {
    error "instance $inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] $inst_name]
  dict for {pin net} [dict get $pins_of $name] {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [new_net revb_$net]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}

# A start net that takes more than two pins of the new cones gets one buffer in front of them, so that
# the paths of revision A through it keep their timing.
set leaf_buffers 0
foreach target [lsort -unique [dict values $net_map]] {
  if {[string match revb_* [$target getName]]} {
    continue
  }
  set loads [lmap iterm [$target getITerms] {
    if {[$iterm isOutputSignal] || ![string match revb_* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  if {[llength $loads] <= 2} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] revb_leaf_buffer_[$target getName]]
  set output [new_net revb_leaf_[$target getName]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $output
  incr leaf_buffers
}
record "start nets with more than two new loads, each given a buffer: $leaf_buffers"

# each changed register takes its new cone; the old data nets are swept below
set old_nets {}
foreach name $changed {
  set inst [find_inst $name]
  set data [dict get $pins_of $name D]
  if {![dict exists $net_map $data]} {
    error "the data of $name has no net"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [dict get $net_map $data]
}

# dead cones
# Old cells that drive nothing any more go, until none is left. Registers, the clock tree, taps and
# macros stay whatever they drive.
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {![is_register_master $name] && [$master getType] ne "BLOCK" && ![string match TAPCELL* $name]
    && ![is_filler $name] && ![string match ICG* $name] && ![is_clocked $inst]
    && ![string match revb_* [$inst getName]] && [$inst getName] ni $::added_registers}
}

proc is_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set worklist [lmap net $old_nets {$net getName}]
while {[llength $worklist]} {
  set worklist [lassign $worklist name]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![is_dead $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  if {![llength $drivers]} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [lindex $drivers 0]
  if {![sweepable $inst]} {
    continue
  }
  set outputs {}
  set inputs {}
  set dead 1
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$pin_net getName]
      if {![is_dead $pin_net]} {
        set dead 0
      }
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach name [lsort -unique $outputs] {
    set output [$block findNet $name]
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend worklist {*}$inputs
}

# the other reading of the ban
# Where only the buffers count, BUFx3 is banned too, so each becomes the BUFx4 of its Vt on the same
# origin, one site wider. A logic neighbour that it then overlaps is freed to move. Where the overlap is
# with a register, a clock cell, a tap, a fixed cell, another resized cell or the row's end, the resized
# cell moves instead, so that no clock net is rerouted for a neighbour.
set resized {}
set free {}
if {!$netlist_only} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUFx3_* $master]} {
      replace_cell [$inst getName] [string map {BUFx3_ BUFx4_} $master]
      lappend resized $inst
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set resized_names [dict create]
  foreach inst $resized {
    dict set resized_names [$inst getName] 1
  }
  set moved_resized 0
  foreach inst $resized {
    set box [$inst getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set blocked 1
    foreach span [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
      if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
        set blocked 0
      }
    }
    set neighbours {}
    foreach entry [dict get $by_row [$box yMin]] {
      lassign $entry other_low other_high other
      if {$other eq $inst || $other_high <= $low || $other_low >= $high} {
        continue
      }
      set other_master [[$other getMaster] getName]
      if {[dict exists $resized_names [$other getName]] || [is_register_master $other_master]
          || [is_clocked $other] || [string match TAPCELL* $other_master]
          || [$other getPlacementStatus] ni {PLACED}} {
        set blocked 1
      } else {
        lappend neighbours [$other getName]
      }
    }
    if {$blocked} {
      lappend free [$inst getName]
      incr moved_resized
    } else {
      lappend free {*}$neighbours
    }
  }
  set free [lsort -unique $free]
  write_nets $revb_db/resized_cells.txt [lmap inst $resized {$inst getName}]
  write_nets $revb_db/free_cells.txt $free
  set resized_cells $resized_names
  set free_cells [dict create]
  foreach name $free {
    dict set free_cells $name 1
  }
  set kept [expr {[llength $resized] - $moved_resized}]
  record "BUFx3 resized to BUFx4: [llength $resized], $kept on their origin; start cells freed to move: [llength $free]"
}

# every new cell stands where its connections pull it, and is legalized in the next stage
global_connect
set changes [compare $before]
set added [dict get $changes added]
if {!$netlist_only} {
  seed_new_cells $added
}

record "cells added: [llength $added]"
set masters [dict create]
foreach name $added {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
record "added by master: [lsort -stride 2 -index 1 -integer -decreasing $masters]"
record "added: [lsort $added]"
record "cells removed: [llength $removed]"
record "removed: [lsort [lmap item $removed {join $item :}]]"
record "nets with changed pins: [llength [dict get $changes nets]]"
write_nets $revb_db/3_patch.nets [dict get $changes nets]
write_nets $revb_db/removed_cells.txt [lmap item $removed {lindex $item 0}]

set removed_cells [lmap item $removed {lindex $item 0}]
set changed_start [start_cells_changed]
if {[llength $changed_start]} {
  error "start cells other than the swept ones changed: [lrange $changed_start 0 9]"
}

if {$netlist_only} {
  write_verilog $revb_db/$::env(DESIGN_NAME).v
} else {
  estimate_parasitics -placement
  report_slack "patch, new cells unlegalized"
  write_db $revb_db/3_patch.odb
}
record_run_time
