set stage 0_export
source eco/revc/route_setup.tcl

read_db $::env(REVC_ROUTE_ODB)
record "$stage: [file tail $::env(REVC_ROUTE_ODB)]"
write_def $route_work/patched.def
record_run_time
