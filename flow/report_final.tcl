# the extracted parasitics on every corner, not the first alone
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/6_final_hold_paths.rpt
set summary [open $reports/6_final_slack.rpt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $summary [format "%-5s setup %7.1f ps  hold %7.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $summary
report_tns -max >> $reports/6_final_slack.rpt
report_tns -min >> $reports/6_final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
set ::clock_report_stage 6_final
source $::env(CLOCK_REPORT_TCL)
