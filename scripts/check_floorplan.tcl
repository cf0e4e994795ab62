set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# targets of the specification and the floorplan
set target_utilization 0.56
set placed_growth 0.10
set target_aspect 1.4
set west_column 15.0
set pin_channel 10.0
set clock_rows 4
set scan_chains 8

# settings of the flow, and the layer limits; a grade's configuration includes the 850 MHz one first
set settings {}
proc read_settings {path} {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set ::settings $name $value
    }
  }
  close $config
}
read_settings $::env(FLOW_CONFIG)

# The wide derivative names its plan, and a configuration that names none is the 850 MHz plan.
set plan tall
if {[dict exists $settings FLOORPLAN_PLAN]} {
  set plan [dict get $settings FLOORPLAN_PLAN]
}
if {$plan ni {tall wide}} {
  puts "FAIL floorplan plan $plan is not tall or wide"
  exit 1
}

# wide plan: a 2:1 outline in the slot, one bank row along the north edge, data ports on the south edge
if {$plan eq "wide"} {
  set target_aspect 2.0
  set die_area_limit 31316.0
  set pair_gap 2.0
  set south_layer M5
  set west_layer M4
}

# A speed grade keeps the outline, pins and macros of the 850 MHz layout (REFERENCE_DEF) and does not
# size its core, so its utilization is reported and bounded above only.
set reference {}
if {[info exists ::env(REFERENCE_DEF)] && $::env(REFERENCE_DEF) ne ""} {
  set reference $::env(REFERENCE_DEF)
}
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

set level_of_top [[$tech findLayer $top_layer] getRoutingLevel]
set level_of_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
if {[[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel] > $level_of_top} {
  lappend failures "signals may be routed on [dict get $settings MAX_ROUTING_LAYER], above $top_layer"
}
if {$reference eq "" && $plan eq "tall" && [dict get $settings FLOORPLAN_UTILIZATION] != $target_utilization} {
  lappend failures "the floorplan is sized for [dict get $settings FLOORPLAN_UTILIZATION], not $target_utilization"
}
if {[dict get $settings SCAN_CHAINS] != $scan_chains} {
  lappend failures "the flow stitches [dict get $settings SCAN_CHAINS] chains, not $scan_chains"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.01} {
  lappend failures [format "die aspect %.3f, not %.1f" $aspect $target_aspect]
}
if {$plan eq "wide"} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  if {$die_area > $die_area_limit} {
    lappend failures [format "die area %.1f um2, above %.1f" $die_area $die_area_limit]
  }

  # core edges and rows on the site grid
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  foreach {edge offset pitch} [list west [expr {[$core xMin] - [$die xMin]}] $site_width \
                                 east [expr {[$core xMax] - [$die xMin]}] $site_width \
                                 south [expr {[$core yMin] - [$die yMin]}] $site_height \
                                 north [expr {[$core yMax] - [$die yMin]}] $site_height] {
    if {$offset % $pitch} {
      lappend failures "core $edge edge at [um $offset] um is off the [um $pitch] um grid"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $site_height
        || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]
        || [$box yMax] > [$core yMax]} {
      lappend failures "row [$row getName] is off the core's site grid"
    }
  }
}

set used 0.0
set macros {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # the wide plan is also checked after routing, where fill and decaps take the free rows
  if {$plan eq "wide" && [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
if {$reference ne "" || $plan eq "wide"} {
  # a core kept from the 850 MHz layout or given by the plan, with the same room for growth
  if {$utilization > $target_utilization + $placed_growth} {
    lappend failures [format "utilization %.3f, above %.2f" $utilization [expr {$target_utilization + $placed_growth}]]
  }
} elseif {$utilization < $target_utilization - 0.005 || $utilization > $target_utilization + $placed_growth} {
  lappend failures [format "utilization %.3f, outside %.2f to %.2f" $utilization $target_utilization \
    [expr {$target_utilization + $placed_growth}]]
}

# macros: ways 0 and 1 north, 2 and 3 south, tag mirrored to face its data bank, park at the south-east
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set park $inst
  } elseif {[regexp {(?:u_(tag|data)([0-3])|\\?\[([0-3])\\?\][./]u_(tag|data))[./]u_macro$} [$inst getName] -> kind way way_index kind_index]} {
    set bank([string cat $kind $kind_index],[string cat $way $way_index]) $inst
  }
}
if {[llength $macros] != 9 || [array size bank] != 8 || ![info exists park]} {
  lappend failures "expected eight banks and a park buffer, found [llength $macros] macros"
} else {
  set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
  set row_left [$core xMax]
  foreach way {0 1 2 3} {
    set tag $bank(tag,$way)
    set data $bank(data,$way)
    if {$plan eq "wide"} {
      set expected {MY R0}
      set flush [expr {[$core yMax] - max([[$tag getBBox] yMax], [[$data getBBox] yMax])}]
      set x [expr {[$core xMin] + $way * (2 * [[$tag getMaster] getWidth] + round(($pin_channel + $pair_gap) * $dbu))}]
      if {abs([[$tag getBBox] xMin] - $x) > 0.1 * $dbu} {
        lappend failures "way $way banks start at [um [[$tag getBBox] xMin]] um, not [um $x] um"
      }
    } elseif {$way < 2} {
      set expected {MY R0}
      set flush [expr {[$core yMax] - [[$tag getBBox] yMax]}]
    } else {
      set expected {R180 MX}
      set flush [expr {[[$tag getBBox] yMin] - [$core yMin]}]
    }
    if {[list [$tag getOrient] [$data getOrient]] ne $expected} {
      lappend failures "way $way banks are [$tag getOrient] and [$data getOrient], not $expected"
    }
    # the halo and the rows of the bank clock buffers lie between each bank row and its core edge
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set strip [expr {[um $halo] + $clock_rows * $row_height}]
    if {[um $flush] < $strip || [um $flush] > $strip + 0.27} {
      lappend failures "way $way banks are [um $flush] um off their core edge, not $strip to [expr {$strip + 0.27}] um"
    }
    set channel [um [expr {[[$data getBBox] xMin] - [[$tag getBBox] xMax]}]]
    if {abs($channel - $pin_channel) > 1.0} {
      lappend failures "way $way pin channel is $channel um"
    }
    set row_left [expr {min($row_left, [[$tag getBBox] xMin])}]
    lappend keep_outs [list [[$tag getBBox] xMax] [[$tag getBBox] yMin] [[$data getBBox] xMin] [[$data getBBox] yMax]]
  }
  set park_box [$park getBBox]
  if {$plan eq "wide"} {
    # park buffer in the north-east corner, pins facing west
    set north_gap [um [expr {[$core yMax] - [$park_box yMax]}]]
    set east_gap [um [expr {[$core xMax] - [$park_box xMax]}]]
    if {[$park getOrient] ne "R0" || $north_gap < 0 || $north_gap > 0.1 || $east_gap < 0 || $east_gap > 0.1} {
      lappend failures "park buffer is [$park getOrient], $north_gap um off the north and $east_gap um off the\
        east core edge, not R0 and flush with both"
    }
    if {[$park_box xMin] - [[$bank(data,3) getBBox] xMax] < 2 * $halo} {
      lappend failures "park buffer is not east of the bank row with both halos between"
    }
  } else {
    if {[um [expr {$row_left - [$core xMin] - $halo}]] < $west_column} {
      lappend failures "west column is [um [expr {$row_left - [$core xMin] - $halo}]] um"
    }
    if {[$park getOrient] ne "MY" || [um [expr {[$park_box yMin] - [$core yMin]}]] > 0.1} {
      lappend failures "park buffer is [$park getOrient] and not flush with the south edge"
    }
    if {[$park_box xMin] < [[$bank(data,3) getBBox] xMax] \
          || [$core xMax] - [$park_box xMax] < [[$park getMaster] getWidth]} {
      lappend failures "park buffer is not between the south row and the east edge"
    }
  }

  # keep-outs: no row reaches into a halo or a pin channel, so no cell can be legalized there
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend failures "row [$row getName] reaches into a keep-out"
        break
      }
    }
  }
}

# pin sides, clk at the middle of the north edge, or of the west edge in the wide plan
set edge_count [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$plan eq "wide"} {
    switch -glob -- $name {
      eng* - ep_* - xlt_* { set side south }
      apb_* - clk - rst_n - scan_* { set side west }
      default { set side none }
    }
  } else {
    switch -glob -- $name {
      eng* { set side west }
      ep_* - xlt_* { set side east }
      apb_* - clk - rst_n { set side north }
      scan_* { set side south }
      default { set side none }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend failures "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" \
                 : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$found ne $side} {
    lappend failures "port $name is on the $found edge, not the $side"
  }
  if {$plan eq "tall"} {
    if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx]} {
      lappend failures "clk is not at the middle of the north edge"
    }
    continue
  }
  dict incr edge_count $found
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set wanted [expr {$side eq "south" ? $south_layer : $west_layer}]
  if {$found eq $side && [$layer getName] ne $wanted} {
    lappend failures "port $name is on [$layer getName], not $wanted"
  }
  if {$found eq "south"} {
    set south_x($name) [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  if {$name eq "clk"} {
    set clock_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($clock_y - ([$die yMin] + [$die yMax]) / 2.0) > 0.05 * [$die dy]} {
      lappend failures "clk is at [um $clock_y] um, not at the middle of the west edge"
    }
  }
}

# Wide plan, south edge from the west: each engine's port as one group in bit order, engine 0 first, all on
# the west half, then the translated port and the endpoint streams on the east half.
if {$plan eq "wide"} {
  proc bits {port width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$port\[$bit\]"
    }
    return $names
  }
  set groups {}
  foreach engine {0 1 2 3} {
    set names [list eng${engine}_req_valid eng${engine}_req_ready {*}[bits eng${engine}_req_data 112]]
    lappend names eng${engine}_flt_valid eng${engine}_flt_ready {*}[bits eng${engine}_flt_data 28]
    lappend groups eng${engine}_ west $names
  }
  foreach {stream width} {xlt_ 104 ep_treq_ 128 ep_tcpl_ 128 ep_inv_ 128 ep_icpl_ 128} {
    lappend groups $stream east [list ${stream}valid ${stream}ready {*}[bits ${stream}data $width]]
  }

  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set south_ports 0
  set previous {}
  foreach {group half names} $groups {
    incr south_ports [llength $names]
    set placed {}
    set wrong_half 0
    set breaks 0
    set first_break {}
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        lappend failures "port $name is missing"
        continue
      }
      if {![info exists south_x($name)]} continue
      set x $south_x($name)
      if {($half eq "west") != ($x < $middle)} {
        incr wrong_half
      }
      if {[llength $placed] && $x <= [lindex $placed end 1]} {
        incr breaks
        if {$first_break eq {}} {
          set first_break "$name at [um $x] um is not east of [lindex $placed end 0] at [um [lindex $placed end 1]] um"
        }
      }
      lappend placed [list $name $x]
    }
    if {$wrong_half} {
      lappend failures "$wrong_half ports of group $group are not on the $half half of the south edge"
    }
    if {$breaks} {
      lappend failures "group $group is out of bit order at $breaks ports, first $first_break"
    }
    if {[llength $placed]} {
      set xs [lmap entry $placed {lindex $entry 1}]
      if {[llength $previous] && [tcl::mathfunc::min {*}$xs] <= [lindex $previous 1]} {
        lappend failures "group $group does not lie east of group [lindex $previous 0]"
      }
      set previous [list $group [tcl::mathfunc::max {*}$xs]]
    }
  }
  foreach edge {north east} {
    if {[dict exists $edge_count $edge]} {
      lappend failures "[dict get $edge_count $edge] ports on the $edge edge"
    }
  }
  if {![dict exists $edge_count south] || [dict get $edge_count south] != $south_ports} {
    lappend failures "[expr {[dict exists $edge_count south] ? [dict get $edge_count south] : 0}] ports on\
      the south edge, not $south_ports"
  }
}

# scan: every flop a scan flop, chains from scan_in through SI to scan_out, one clock each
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}
proc clock_of {inst} {
  set source [source_of [[$inst findITerm CLK] getNet]]
  if {$source ne "" && [string match *dbBTerm* $source]} {
    return [$source getName]
  }
  return ""
}

set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend failures "flop [$inst getName] is not a scan flop"
  } elseif {[string match SDFH* $master]} {
    lappend flops $inst
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      lappend failures "scan flop [$inst getName] has an open scan input"
      continue
    }
    set from [expr {[string match *dbBTerm* $source] ? [$source getName] : [$source getInst]}]
    lappend next($from) $inst
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source ne "" && ([string match *dbBTerm* $source] ? [$source getName] in [dict get $settings SCAN_ASYNC_PORTS] \
          : [string match SDFH* [[[$source getInst] getMaster] getName]] && [clock_of [$source getInst]] ne [clock_of $inst])} {
      set first_stage($inst) 1
    }
  }
}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "scan_in\[$chain\]"
  if {![info exists next($port)] || [llength $next($port)] != 1} {
    lappend failures "$port does not start exactly one chain"
    continue
  }
  set inst [lindex $next($port) 0]
  set chained($inst) 1
  set clock [clock_of $inst]
  set length 1
  while {[info exists next($inst)]} {
    if {[llength $next($inst)] != 1} {
      lappend failures "chain $chain forks at [$inst getName]"
      break
    }
    set inst [lindex $next($inst) 0]
    set chained($inst) 1
    if {[clock_of $inst] ne $clock} {
      lappend failures "chain $chain mixes $clock and [clock_of $inst] at [$inst getName]"
    }
    incr length
  }
  set output [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$output eq "" || [string match *dbBTerm* $output] || [$output getInst] ne $inst} {
    lappend failures "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[info exists first_stage($inst)]} {
    lappend failures "chain $chain ends on the synchronizer stage [$inst getName]"
  }
  if {($chain == $scan_chains - 1) != ($clock eq "apb_pclk")} {
    lappend failures "chain $chain is clocked by $clock"
  }
  incr stitched $length
}
# The wide flow places spare cells before routing. A spare flop stays out of the chains with its clock pin
# on a tie-low net until an ECO uses it, and every other flop must be in a chain.
proc tied_low {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set spare_flops 0
if {$plan eq "wide"} {
  set unchained {}
  foreach inst $flops {
    if {[info exists chained($inst)]} continue
    if {![string match spare_* [$inst getName]]} {
      lappend unchained [$inst getName]
    } elseif {[tied_low $inst]} {
      incr spare_flops
    } else {
      lappend failures "spare scan flop [$inst getName] is in no chain, and its clock pin is not tied low"
    }
  }
  if {[llength $unchained]} {
    set more [expr {[llength $unchained] > 10 ? " and [expr {[llength $unchained] - 10}] more" : ""}]
    lappend failures "[llength $unchained] of [llength $flops] scan flops in no chain:\
      [join [lrange $unchained 0 9] {, }]$more"
  }
} elseif {$stitched != [llength $flops]} {
  lappend failures "chains hold $stitched of [llength $flops] scan flops"
}

# supply layers: rails on M1 and M2, stacks and SRAM straps on M3 to M7, mesh and pins up to the supply limit
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level > $level_of_supply} {
        lappend failures "[$net getName] has a wire on [$layer getName], above $top_supply_layer"
      } elseif {$level >= 3 && $level <= $level_of_top && [$wire getWireShapeType] eq "STRIPE" \
                  && [$wire getDX] > 0 && [$wire getDY] > 0} {
        set over_macro 0
        foreach inst $macros {
          set box [$inst getBBox]
          if {[$wire xMin] >= [$box xMin] - $halo && [$wire xMax] <= [$box xMax] + $halo \
                && [$wire yMin] >= [$box yMin] - $halo && [$wire yMax] <= [$box yMax] + $halo} {
            set over_macro 1
          }
        }
        if {!$over_macro} {
          lappend failures "[$net getName] has a strap on [$layer getName] outside the SRAMs"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          lappend failures "[$net getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# outline, core, macros and pins against the reference layout, read into a database of its own
if {$reference ne ""} {
  set kept [odb::dbDatabase_create]
  odb::read_lef $kept $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [list {*}[lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef}] \
                 $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef] {
    odb::read_lef $kept $lef
  }
  set kept_block [[odb::read_def [$kept getTech] $reference] getBlock]
  proc box_text {box} {
    return [format "(%d %d) (%d %d)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach {what mine theirs} [list die [$block getDieArea] [$kept_block getDieArea] \
                                core [$block getCoreArea] [$kept_block getCoreArea]] {
    if {[box_text $mine] ne [box_text $theirs]} {
      lappend failures "$what [box_text $mine], not [box_text $theirs] as in $reference"
    }
  }
  set compared 0
  foreach inst $macros {
    set other [$kept_block findInst [$inst getName]]
    if {$other eq "NULL"} {
      lappend failures "macro [$inst getName] is not in $reference"
    } elseif {[box_text [$inst getBBox]] ne [box_text [$other getBBox]] || [$inst getOrient] ne [$other getOrient]} {
      lappend failures "macro [$inst getName] at [box_text [$inst getBBox]] [$inst getOrient], not\
        [box_text [$other getBBox]] [$other getOrient]"
    } else {
      incr compared
    }
  }
  set kept_pins 0
  foreach other [$kept_block getBTerms] {
    set bterm [$block findBTerm [$other getName]]
    if {$bterm eq "NULL"} {
      lappend failures "port [$other getName] of $reference is missing"
      continue
    }
    set shapes {}
    foreach term [list $bterm $other] {
      set list {}
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend list "[[$box getTechLayer] getName] [box_text $box]"
        }
      }
      lappend shapes [lsort $list]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      lappend failures "port [$other getName] at [lindex $shapes 0], not [lindex $shapes 1]"
    } else {
      incr kept_pins
    }
  }
  if {[llength [$block getBTerms]] != [llength [$kept_block getBTerms]]} {
    lappend failures "[llength [$block getBTerms]] ports, not [llength [$kept_block getBTerms]]"
  }
  puts "floorplan kept: outline, core, $compared macros and $kept_pins ports compared with $reference"
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "[llength $failures] floorplan failures"
  exit 1
}
if {$plan eq "wide"} {
  puts [format "floorplan wide: die %.3f by %.3f um, %.1f um2, %d ports on the south edge, %d on the west, %d fill cells\
    left out of the utilization" [um [$die dx]] [um [$die dy]] $die_area [dict get $edge_count south] \
    [dict get $edge_count west] $fill]
  puts [format "floorplan checks passed: utilization %.3f, aspect %.3f, %d macros, %d scan flops in %d chains, %d spare\
    scan flops apart" $utilization $aspect [llength $macros] $stitched $scan_chains $spare_flops]
} else {
  puts [format "floorplan checks passed: utilization %.3f, aspect %.3f, %d macros, %d scan flops in %d chains" \
    $utilization $aspect [llength $macros] [llength $flops] $scan_chains]
}
