set stage 1_patch
set input $::env(REVC_START).odb
set revc_db $::env(REVC_DB)
file mkdir $revc_db
set stage_started [clock seconds]
source eco/setup.tcl
source eco/revc/patch_spec.tcl

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets whose pins change, and the spares taken
set changed [dict create]
set used [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match revc_* $name]} {
      error "no net $name in the start database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Spares and their tie nets are dont_touch; each is opened for the edit and closed again, so that no
# later step can size or remove a used spare.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# free spares by kind: a spare is free while every input is on its cluster's tie nets and no output
# is connected
proc spare_kind {name} {
  if {[regexp {^spare_c\d+_(inv|nand2|nor2|ao21|oa21|sdfh|buf)_\d+$} $name -> kind]} {
    return $kind
  }
  # the 2:1 mux's AO22 and inverter serve alone too
  if {[regexp {^spare_c\d+_mux_(ao22|inv)$} $name -> kind]} {
    return $kind
  }
  return ""
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_c*_tie* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[spare_kind $name] ne $kind || [dict exists $::used $name] || $name in $::revc_blocked_spares
        || ![is_free $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind"
  }
  return [list $best $best_distance]
}

# where a gate's connections pull it: drivers of its input nets and the loads that move to its output
set placed [dict create]
proc pull {nets output} {
  set points {}
  foreach name $nets {
    if {[dict exists $::placed $name]} {
      lappend points [dict get $::placed $name]
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  foreach move $::revc_moves {
    lassign $move inst_name pin net
    if {$net eq $output} {
      lappend points [centre [find_inst $inst_name]]
    }
  }
  if {![llength $points]} {
    error "nothing pulls the gate of $output"
  }
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc record_spare {what inst distance} {
  set name [$inst getName]
  dict set ::used $name $what
  lassign [centre $inst] x y
  record [format "spare %-12s %-22s %-22s at %.2f %.2f um, %.2f um from its anchor" $what $name \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
}

# the walk turn flop, between its chain neighbours on their leaf
set after [find_inst $revc_flop_after]
set before [find_inst $revc_flop_before]
set leaf [[$before findITerm CLK] getNet]
if {[[$after findITerm CLK] getNet] ne $leaf} {
  error "the flop's chain neighbours are on different clock nets"
}
set chain_net [[$after findITerm QN] getNet]
if {[[$before findITerm SI] getNet] ne $chain_net} {
  error "[$before getName] does not follow [$after getName] in its chain"
}
set scan_enable [[$before findITerm SE] getNet]
lassign $revc_flop what kind pins output_pin output anchor
if {[regexp {^@([\d.]+),([\d.]+)$} $anchor -> ax ay]} {
  set point [list [expr {round($ax * 1000)}] [expr {round($ay * 1000)}]]
} else {
  set point [list [expr {([lindex [centre $after] 0] + [lindex [centre $before] 0]) / 2}] \
    [expr {([lindex [centre $after] 1] + [lindex [centre $before] 1]) / 2}]]
}
lassign [nearest_spare $kind $point] flop distance
record_spare $what $flop $distance
dict set placed $output [centre $flop]
attach $flop CLK $leaf
attach $flop SE $scan_enable
attach $flop SI $chain_net
attach $before SI [net_named $output]
attach $flop $output_pin [net_named $output]
foreach {pin net} $pins {
  attach $flop $pin [net_named $net]
}
record "walk turn flop [$flop getName] on [$leaf getName], chain [$after getName] -> [$flop getName] -> [$before getName]"

# the gates, each on the free spare of its kind nearest to its anchor, or to what it connects
foreach gate $revc_gates {
  lassign $gate what kind pins output_pin output anchor
  set inputs {}
  foreach {pin net} $pins {
    if {$net ni {high low}} {
      lappend inputs $net
    }
  }
  if {$anchor eq ""} {
    set point [pull $inputs $output]
  } elseif {[regexp {^@([\d.]+),([\d.]+)$} $anchor -> ax ay]} {
    set point [list [expr {round($ax * 1000)}] [expr {round($ay * 1000)}]]
  } else {
    set point [centre [find_inst $anchor]]
  }
  lassign [nearest_spare $kind $point] inst distance
  record_spare $what $inst $distance
  dict set placed $output [centre $inst]
  regexp {^(spare_c\d+)_} [$inst getName] -> cluster
  foreach {pin net} $pins {
    if {$net in {high low}} {
      set tie [$block findNet ${cluster}_tie[string map {high hi low lo} $net]]
      if {$tie eq "NULL"} {
        error "cluster $cluster has no tie net for $net"
      }
      if {[[$inst findITerm $pin] getNet] ne $tie} {
        attach $inst $pin $tie
      }
      continue
    }
    attach $inst $pin [net_named $net]
  }
  attach $inst $output_pin [net_named $output]
}

foreach move $revc_moves {
  lassign $move inst_name pin net
  attach [find_inst $inst_name] $pin [net_named $net]
  record "moved [string trim $inst_name]/$pin to $net"
}

# every changed net has one driver and a load, and no used spare keeps a tie on an input that the
# patch names
set faults 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 1 && $loads == 0 && ![string match revc_* $name]} {
    # a start cell whose only load the patch took over stays in place, driving nothing
    record "net $name now drives nothing"
  } elseif {$drivers != 1 || $loads < 1} {
    record "fault: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}
if {$faults} {
  error "the patch left $faults nets without one driver and a load"
}

set channel [open $revc_db/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $revc_db/used_spares.txt w]
dict for {name what} $used {
  puts $channel [list $name $what [[[$block findInst $name] getMaster] getName]]
}
close $channel
record "spares used: [dict size $used], nets changed: [dict size $changed]"
record "changed nets: [lsort [dict keys $changed]]"

write_db $revc_db/1_patch.odb
write_def $revc_db/1_patch.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $revc_db/1_patch.v
record "run time: [expr {[clock seconds] - $stage_started}] s"
