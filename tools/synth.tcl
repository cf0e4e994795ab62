set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries, slow corner, macros last
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_SET_RC)

# DFFHQx4 has no scan twin, so every register must map to DFFHQN
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# registers pair by name with the source for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {[info exists ::env(TRACKER_DEPTH)] && $::env(TRACKER_DEPTH) ne ""} {
  lappend parameters -parameter TRACKER_DEPTH=$::env(TRACKER_DEPTH)
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# kit clock gates stay as the source places them, also where an enable is tied on
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/$::env(DESIGN_NAME).v
write_reference -findings $out/reference.findings $out/reference.v
