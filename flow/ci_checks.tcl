set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)

set failures {}

# a name or pattern in the constraints that matches nothing stops the read
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  set origin [namespace origin $query]
  rename $origin ${origin}_unchecked
  set body [format {
    set found [%1$s_unchecked {*}$args]
    set words $args
    set patterns {}
    while {[llength $words]} {
      set words [lassign $words word]
      if {$word in {-filter -of_objects}} {
        set words [lrange $words 1 end]
        set patterns {}
        break
      } elseif {![string match -* $word]} {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $args} {
      foreach pattern $patterns {
        if {![llength [%1$s_unchecked -quiet $pattern]]} {
          error "%2$s $pattern matches nothing"
        }
      }
      if {![llength $found]} {
        error "%2$s $args matches nothing"
      }
    }
    return $found
  } $origin $query]
  proc $origin args $body
  if {"::$query" ne $origin} {
    rename ::$query {}
    proc ::$query args $body
  }
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend failures "constraints: $message"
}

# every endpoint constrained
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}

# macros placed and fixed inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] reaches out of the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "[llength $failures] layout failures"
  exit 1
}
puts "layout checks passed: constraints, endpoints, [llength $macros] macros, supplies"
