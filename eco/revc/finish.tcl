set stage 4_finish
set input $::env(REVC_CHECK_INPUT)
set revc_db $::env(REVC_DB)
set results $::env(REVC_RESULTS)
set stage_started [clock seconds]
source eco/setup.tcl
file mkdir $results

# A metal-only change: every cell of the start database, filler included, keeps its master, place and
# orientation, and none is added or removed.
set start [dict create]
set channel [open $::env(REVC_START).def]
set inside 0
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp {^COMPONENTS \d+ ;} $line]
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
      -> name master x y orient]} {
    dict set start $name [list $master $x $y [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]]
  }
}
close $channel
if {![dict size $start]} {
  error "no placed component read from $::env(REVC_START).def"
}
set changed {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed "added $name"
    continue
  }
  lassign [dict get $start $name] master x y orient
  set location [$inst getLocation]
  if {[[$inst getMaster] getName] ne $master || [lindex $location 0] != $x || [lindex $location 1] != $y
      || [$inst getOrient] ne $orient} {
    lappend changed "changed $name"
  }
}
if {$count != [dict size $start]} {
  lappend changed "cells: $count against [dict size $start] at the start"
}
record "cells: $count, against the start: [llength $changed] added, removed, moved or resized"
if {[llength $changed]} {
  record "changed: [lrange $changed 0 19]"
  error "the metal-only change touched cells"
}

write_db $results/revc_final.odb
write_def $results/revc_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/revc_final.v
record "run time: [expr {[clock seconds] - $stage_started}] s"
