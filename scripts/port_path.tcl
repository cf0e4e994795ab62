# The worst setup path at the slow corner from one port, for the run records: on a placement with ideal
# clocks and the flow's layer RC, or on a routed layout with the sign-off's extracted SPEF and the
# propagated tree. LAYOUT_DEF, SDC_FILE, PORT, LAYER_RC; SPEF for a routed layout.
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
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set how "placement estimate, ideal clocks"
}
set port [get_ports $::env(PORT)]
if {![llength $port]} {
  error "no port $::env(PORT)"
}
set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no timed path from $::env(PORT)"
}
foreach path [lrange $paths 0 2] {
  puts [format "port path: %s to %s, slack %.1f ps at SS (%s)" $::env(PORT) \
    [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] $how]
}
set worst [lindex $paths 0]
report_checks -from $port -to [$worst pin] -path_delay max -format full -digits 1
