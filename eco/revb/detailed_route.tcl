set stage 7_detailed_route
set input $::env(REVB_DB)/6_repair.odb
source eco/revb/setup.tcl

route_changed $eco_out/reports/7_route_drc.txt

# slack on the routed wires, extracted with the raised rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $revb_db/7_detailed_route.spef
read_spef $revb_db/7_detailed_route.spef
read_constraints
report_slack "detailed route"

write_db $revb_db/7_detailed_route.odb
write_def $revb_db/7_detailed_route.def
record_run_time
