# The chains were stitched by location before the tree existed, so most Q-to-SI hops join flops on
# different leaf buffers, and hold repair padded each hop against the skew between two leaves. Here
# every chain keeps its flops, its first and its last, and the flops between are ordered leaf by leaf.

# the scan flop or scan input behind a net, through buffers and inverters, which are noted in passing
proc scan_source {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ""
    }
    lappend ::scan_path_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# hops whose flops share a leaf net, and their length in um
proc scan_hops {chains} {
  set shared 0
  set length 0
  foreach order $chains {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        incr shared
      }
      lassign [$from getLocation] x0 y0
      lassign [$to getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return [list $shared [expr {$length / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]]
}

# hold slack at the scan inputs, with a report of the worst paths
proc scan_hold {stage} {
  estimate_parasitics -placement
  set cells [lmap cell [get_cells -filter "ref_name =~ SDFH*"] {
    if {[string match spare_* [get_name $cell]]} continue
    set cell
  }]
  set slacks {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend slacks [list [get_property $pin slack_min] $pin]
    }
  }
  set slacks [lsort -real -index 0 $slacks]
  set below 0
  foreach item $slacks {
    if {[lindex $item 0] < $::env(HOLD_SLACK_MARGIN)} {
      incr below
    }
  }
  puts [format "scan order %s: %d scan inputs, worst hold %.1f ps, %d below the %s ps margin" \
    $stage [llength $slacks] [lindex $slacks 0 0] $below $::env(HOLD_SLACK_MARGIN)]
  report_checks -path_delay min -to [lmap item [lrange $slacks 0 4] {lindex $item 1}] -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/4_cts_scan_hold_$stage.rpt
}

set block [ord::get_db_block]
scan_hold before

# chains as stitched, from each scan input
# Spare flops are in no chain, and their scan inputs are on their cluster's tie net.
set ::scan_path_buffers {}
set total 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr total
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 910 "scan input of [$inst getName] is driven by neither a scan flop nor a scan input"
  } elseif {[string match scan_in* $source]} {
    set head($source) $inst
  } else {
    set next($source) $inst
  }
}
puts "scan order: $spare_flops spare flops left out"
set chains {}
set flops 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set inst $head(scan_in\[$chain\])
  set order [list $inst]
  while {[info exists next($inst)]} {
    set inst $next($inst)
    lappend order $inst
  }
  lappend chains $order
  incr flops [llength $order]
}
if {$flops != $total} {
  utl::error FLW 911 "scan chains hold $flops of $total scan flops"
}
lassign [scan_hops $chains] shared length
puts [format "scan order before: %d flops, %d of %d hops on one leaf net, %.0f um" $flops $shared \
  [expr {$flops - [llength $chains]}] $length]

# From the chain's first flop, the nearest flop on the same leaf net comes next. Once a leaf net is used
# up, the nearest flop left on any leaf net opens the next one.
proc nearest {from insts} {
  lassign [$from getLocation] x0 y0
  set best 0
  set best_distance inf
  set position 0
  foreach inst $insts {
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}

set ordered {}
foreach order $chains {
  set left [lrange $order 1 end-1]
  set result [list [lindex $order 0]]
  set group {}
  while {[llength $left] || [llength $group]} {
    if {![llength $group]} {
      set leaf [[[lindex $left [nearest [lindex $result end] $left]] findITerm CLK] getNet]
      set group [lmap inst $left {expr {[[$inst findITerm CLK] getNet] eq $leaf ? $inst : [continue]}}]
      set left [lmap inst $left {expr {[[$inst findITerm CLK] getNet] eq $leaf ? [continue] : $inst}}]
    }
    set index [nearest [lindex $result end] $group]
    lappend result [lindex $group $index]
    set group [lreplace $group $index $index]
  }
  lappend result [lindex $order end]
  lappend ordered $result
}

# each scan input joins the output of the flop before it
set moved 0
foreach order $ordered {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[info exists next($from)] && $next($from) eq $to} continue
    set output [[$from findITerm QN] getNet]
    set input [$to findITerm SI]
    $input disconnect
    $input connect $output
    incr moved
  }
}

# buffers that drove only the old hops
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [lsort -unique $::scan_path_buffers] {
    if {[info exists gone($inst)]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    set gone($inst) 1
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}

# the chains as wired now, which must be the order above, with every flop once
set ::scan_path_buffers {}
if {[llength [lsort -unique [concat {*}$ordered]]] != $total} {
  utl::error FLW 912 "the new order holds [llength [lsort -unique [concat {*}$ordered]]] of $total scan flops"
}
foreach order $ordered {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[scan_source [[$to findITerm SI] getNet]] ne $from} {
      utl::error FLW 913 "scan input of [$to getName] is not driven by [$from getName] after the new order"
    }
  }
}

lassign [scan_hops $ordered] shared length
puts [format "scan order after: %d scan inputs joined anew, %d path buffers removed, %d hops on one leaf net, %.0f um" \
  $moved $removed $shared $length]
scan_hold after
