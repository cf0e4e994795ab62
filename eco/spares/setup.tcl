set spares_db $::env(SPARES_DB)
file mkdir $spares_db
set stage_started [clock seconds]
source eco/setup.tcl
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
source eco/spares/cells.tcl

proc record_run_time {} {
  record "run time: [expr {[clock seconds] - $::stage_started}] s"
}

proc read_list {path} {
  set channel [open $path]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}
