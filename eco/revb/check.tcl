set checked $::env(REVB_CHECK)
set stage 8_check_$checked
set input $::env(REVB_DB)/$checked.odb
source eco/revb/setup.tcl

# sign-off parasitics from the raised extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $revb_db/$checked.spef
read_spef $revb_db/$checked.spef
read_constraints

report_slack "extracted"
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $eco_out/reports/8_${checked}_setup_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $eco_out/reports/8_${checked}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $eco_out/reports/8_${checked}_limits.txt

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
record_run_time
