set stage 3_check
set input $::env(REVC_CHECK_INPUT)
set revc_db $::env(REVC_DB)
set stage_started [clock seconds]
source eco/setup.tcl

# sign-off parasitics from the raised extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $revc_db/revc_final.spef
read_spef $revc_db/revc_final.spef
read_constraints

report_slack "extracted"
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $eco_out/reports/3_setup_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $eco_out/reports/3_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $eco_out/reports/3_limits.txt

# the worst paths through the used spares, at SS and FF
set used {}
set channel [open $revc_db/used_spares.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    lappend used [lindex $line 0]
  }
}
close $channel
foreach name $used {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach {scene kind} {slow max fast min} {
    set path [find_timing_paths -through $pins -path_delay $kind -scenes $scene]
    if {[llength $path]} {
      record [format "through %-20s %-5s %s slack %7.1f ps" $name $scene $kind [get_property [lindex $path 0] slack]]
    }
  }
}

# setup at SS and hold at FF in both modes, and the electrical limits
set failures {}
foreach scene {slow shift_slow} {
  if {[worst_slack -max -scene $scene] < 0} {
    lappend failures "setup $scene"
  }
}
foreach scene {fast shift_fast} {
  if {[worst_slack -min -scene $scene] < 0} {
    lappend failures "hold $scene"
  }
}
foreach check {max_slew max_capacitance max_fanout} {
  if {[sta::${check}_violation_count]} {
    lappend failures $check
  }
}
if {[llength $failures]} {
  record "check: fail, [join $failures {, }]"
} else {
  record "check: pass"
}
record "run time: [expr {[clock seconds] - $stage_started}] s"
