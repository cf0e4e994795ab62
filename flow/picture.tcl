set def $::env(LAYOUT_DEF)
set image $::env(LAYOUT_IMAGE)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $def

# about 900 pixels across the die
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 900.0}] $image
