set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::scan_band [expr {round($::env(SCAN_BAND) * $dbu)}]

# the driver of a net, looking through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

proc port_name {source} {
  if {$source ne "" && [string match *dbBTerm* $source]} {
    return [$source getName]
  }
  return ""
}

# scan flops by the clock port that reaches them through gates and buffers
# Spare flops stay out of the chains, because their clock and scan pins belong to their cluster's tie net.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend flops $inst
  set domain($inst) [port_name [source_of [[$inst findITerm CLK] getNet]]]
}
puts "scan stitch: $spare_flops spare flops left out"

# a first synchronizer stage samples an asynchronous port or a register of the other clock
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  if {[port_name $source] ne ""} {
    if {[port_name $source] in $::env(SCAN_ASYNC_PORTS)} {
      set first_stage($inst) 1
    }
  } elseif {[string match SDFH* [[[$source getInst] getMaster] getName]] \
              && $domain([$source getInst]) ne $domain($inst)} {
    set first_stage($inst) 1
  }
}
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source ne "" && [port_name $source] eq "" && [info exists first_stage([$source getInst])]} {
    set second_stage([$source getInst]) $inst
  }
}

# chain order: up one half of the strip and down the other, in bands that alternate direction
proc boustrophedon {insts upward} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::scan_band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc strip_order {insts} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set left [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set right [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [boustrophedon $left 1] [boustrophedon $right 0]]
}

set core_flops {}
set apb_flops {}
foreach inst $flops {
  switch -- $domain($inst) {
    clk { lappend core_flops $inst }
    apb_pclk { lappend apb_flops $inst }
    default { utl::error FLW 901 "scan flop [$inst getName] is reached by no clock port" }
  }
}

# seven strips of the core clock from west to east, the apb clock on a chain of its own
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chain_order [strip_order [lrange $by_x $first $last]]
}
lappend chain_order [strip_order $apb_flops]

# each first stage moves right in front of its second stage, so no chain ends on one
set stitched {}
foreach order $chain_order {
  set moved [lmap inst $order {
    if {[info exists second_stage($inst)] && $domain($second_stage($inst)) eq $domain($inst)} continue
    set inst
  }]
  set placed {}
  foreach inst $moved {
    foreach stage [array names second_stage] {
      if {$second_stage($stage) eq $inst && $domain($stage) eq $domain($inst)} {
        lappend placed $stage
      }
    }
    lappend placed $inst
  }
  if {[info exists first_stage([lindex $placed end])]} {
    set placed [linsert [lrange $placed 0 end-1] 0 [lindex $placed end]]
  }
  lappend stitched $placed
}

# wire scan_in through SI and QN to scan_out
set chain 0
foreach order $stitched {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low; the tie cell goes and the port joins the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $output connect $previous
  puts "scan chain $chain: [llength $order] flops"
  incr chain
}
