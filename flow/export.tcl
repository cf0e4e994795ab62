set database $::env(LAYOUT_DB)
set stem [file rootname $database]
read_db $database
write_def $stem.def
write_verilog -remove_cells {TAPCELL*} $stem.v
