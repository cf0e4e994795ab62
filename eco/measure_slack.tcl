set platform $::env(PLATFORM_DIR)
set kit_update $::env(KIT_UPDATE)
set output $::env(ECO_MEASURE_DIR)
file mkdir $output
set_thread_count $::env(ECO_THREADS)

# libraries at both corners
define_corners ss ff
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach library [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
  read_liberty -corner ss $platform/lib/NLDM/$macro.lib
  read_liberty -corner ff $platform/lib/NLDM/$macro.lib
}

set def $::env(LAYOUT_DEF)
read_def $def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# a placed or tree DEF has no wires, so its nets are estimated from the averaged wire rc instead
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set results {}
foreach {name rc rules} [list kit $platform/setRC.tcl $platform/rcx_patterns.rules \
    raised $kit_update/setRC.tcl $kit_update/rcx_patterns.rules] {
  source $rc
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $output/$name.spef
    read_spef -corner ss $output/$name.spef
    read_spef -corner ff $output/$name.spef
  } else {
    estimate_parasitics -placement
  }
  lappend results $name [list \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [sta::endpoint_violation_count max] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff] [sta::endpoint_violation_count min]]
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $output/$name.setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $output/$name.hold_ff.rpt
}

set report [open $output/slack.rpt w]
puts $report "layout     $def"
puts $report "parasitics [expr {$routed ? {extracted} : {placement estimate, no routed wires}}]"
puts $report [format "%-7s %12s %12s %10s %12s %12s %10s" rc "setup wns" "setup tns" failing \
  "hold wns" "hold tns" failing]
puts $report [format "%-7s %12s %12s %10s %12s %12s %10s" {} "ss, ps" "ss, ps" endpoints "ff, ps" "ff, ps" endpoints]
foreach {name values} $results {
  lassign $values setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
  puts $report [format "%-7s %12.1f %12.1f %10d %12.1f %12.1f %10d" $name $setup_wns $setup_tns $setup_failing \
    $hold_wns $hold_tns $hold_failing]
}
close $report
