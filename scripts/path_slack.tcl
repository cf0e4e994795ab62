# The worst setup path at the slow corner of each path set that the run records follow: on a placement
# with ideal clocks, on a layout with its tree built (TREE_BUILT=1) with wires estimated from the
# placement, or on a routed layout with the sign-off's extracted SPEF. LAYOUT_DEF, SDC_FILE, LAYER_RC,
# and SPEF for a routed layout. Each set is a name, the start instances or ports and the end instances,
# as glob patterns of their flat names.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach library [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)
source $::env(LAYER_RC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF)
  set how "extracted, propagated clocks"
} elseif {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set how "placement estimate, propagated clocks"
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set how "placement estimate, ideal clocks"
}

set sets {
  worst         {*}                              {*}
  xlt_ready     {xlt_ready}                      {*}
  sram_to_l3    {u_lookup.g_way*.u_data.u_macro u_lookup.g_way*.u_tag.u_macro} {u_lookup.l3_*}
  fill_entry    {*}                              {u_tracker.fill_entry*}
}

# instances by flat name, whose brackets the database keeps escaped as the DEF writes them; a pattern
# that matches nothing stops the run
proc instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found [get_cells [$inst getName]]
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance matches $patterns"
  }
  return $found
}

foreach {name from to} $sets {
  set arguments {}
  if {$from eq "xlt_ready"} {
    lappend arguments -from [get_ports xlt_ready]
  } elseif {$from ne "*"} {
    lappend arguments -from [instances $from]
  }
  if {$to ne "*"} {
    lappend arguments -to [instances $to]
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path for $name"
  }
  set path [lindex $paths 0]
  puts [format "path %-10s slack %7.1f ps at SS to %s (%s)" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path pin]] $how]
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -digits 1
}
