# one mode and one corner a session, so that each timing view carries its own corner's delays
set platform $::env(PLATFORM_DIR)
set def $::env(LAYOUT_DEF)
set out $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set layer_rc $::env(VIEWS_RC)
set rules $::env(VIEWS_RULES)
if {$mode ni {func shift}} {
  error "VIEWS_MODE is $mode, not func or shift"
}
if {$corner ni {SS TT FF}} {
  error "VIEWS_CORNER is $corner, not SS, TT or FF"
}
set_thread_count $::env(VIEWS_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# liberty of the corner
foreach vt {R L SL} {
  foreach library [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_def $def

# parasitics
# The first session extracts and writes the SPEF, and every session times from that file. The
# extraction alone does not reach the timer, so a timing view written without read_spef lacks every
# wire delay.
source $layer_rc
set first [expr {$mode eq "func" && $corner eq "SS"}]
if {$first} {
  extract_parasitics -ext_model_file $rules
  write_spef $out/boaster_atc.spef
}
read_spef $out/boaster_atc.spef

# The mode's constraints as resolved after the clock tree, less the driving cells, which the chip's
# own drivers replace and which the timing view would otherwise count into every arc. They are read
# after the parasitics, so that the port budgets are referred to the extracted clock arrivals.
set ::clock_tree_built 1
set prefix constraints/boaster_atc
if {[info exists ::env(VIEWS_CONSTRAINTS)]} {
  set prefix $::env(VIEWS_CONSTRAINTS)
}
set in [open ${prefix}_$mode.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $in] {}]
close $in
set copy [open $work/constraints_${mode}_$corner.sdc w]
puts $copy $constraints
close $copy
read_sdc $work/constraints_${mode}_$corner.sdc

write_timing_model -library_name boaster_atc_${mode}_$corner $out/boaster_atc_${mode}_$corner.lib

# views that do not depend on the corner
if {$corner eq "SS"} {
  write_sdc -no_timestamp $out/boaster_atc_$mode.sdc
}
if {$first} {
  write_abstract_lef $out/boaster_atc.lef
  write_verilog -remove_cells {TAPCELL*} $out/boaster_atc.v
}
