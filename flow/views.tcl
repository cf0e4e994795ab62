# one corner a session, so that each timing view carries its own corner's delays
set platform $::env(PLATFORM_DIR)
set def $::env(LAYOUT_DEF)
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# liberty of the corner
set suffix [dict get {slow SS fast FF typical TT} $corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_def $def

# the block's constraints as resolved after the clock tree, less the driving cells, which the chip's
# own drivers replace and which the timing view would otherwise count into every arc
set ::clock_tree_built 1
set in [open constraints/boaster_atc_func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $in] {}]
close $in
set copy [open $out/constraints_$corner.sdc w]
puts $copy $constraints
close $copy
read_sdc $out/constraints_$corner.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/boaster_atc_$corner.spef

write_timing_model -library_name boaster_atc_$corner $out/boaster_atc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $out/boaster_atc.lef
  write_verilog -remove_cells {TAPCELL*} $out/boaster_atc.v
  write_sdc -no_timestamp $out/boaster_atc.sdc
}
