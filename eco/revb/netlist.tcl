# revision A's synthesized netlist as a database, for the netlist copy of the patch
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(REVB_SYNTH_A)
link_design $::env(DESIGN_NAME)
file mkdir $::env(REVB_DB)
write_db $::env(REVB_DB)/0_netlist.odb
