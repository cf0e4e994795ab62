# timing at global route, the figures that decide whether detailed routing is worth starting
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout net} -digits 1 > $reports/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/5_1_grt_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_1_grt_ends.rpt
foreach scene [sta::scenes] {
  set name [$scene name]
  puts "global route $name: setup [format %.1f [worst_slack -max -scene $name]] ps,\
    hold [format %.1f [worst_slack -min -scene $name]] ps"
}
report_tns -max
report_tns -min
set ::clock_report_stage 5_1_grt
source $::env(CLOCK_REPORT_TCL)
