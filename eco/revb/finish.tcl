set stage 9_finish
set input $::env(REVB_DB)/8_check.odb
source eco/revb/setup.tcl
set results $::env(REVB_RESULTS)

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# start cells as run 32 placed and locked them, but for the swept ones
set changed {}
dict for {name cell} [read_start] {
  lassign $cell master x y orient status
  if {$name in $removed_cells} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne $status} {
    lappend changed "cell $name"
  } elseif {[[$inst getMaster] getName] ne $master
      && !([dict exists $resized_cells $name] && [[$inst getMaster] getName] eq [string map {BUFx3_ BUFx4_} $master])} {
    lappend changed "cell $name"
  } elseif {([$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient) && ![dict exists $free_cells $name]} {
    lappend changed "cell $name"
  }
}

# pins
set pins [dict create]
foreach line [read_list $revb_db/start_pins.txt] {
  dict set pins $line 1
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set line [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $pins $line]} {
        dict unset pins $line
      } else {
        lappend changed "pin [$bterm getName]"
      }
    }
  }
}
foreach line [dict keys $pins] {
  lappend changed "pin [lindex $line 0]"
}

# The clock tree gains the new registers as sinks of their leaf nets and changes nowhere else.
set new_sinks [dict create]
foreach line [read_list $::env(REVB_CHANGED)] {
  lassign $line name kind
  if {$kind eq "new"} {
    set inst [find_inst $name]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend new_sinks [$leaf getName] [list [$inst getName] CLK]
  }
}
set start_clock_nets [dict create]
foreach line [read_list $revb_db/start_nets.txt] {
  lassign $line name type pins
  if {$type ne "CLOCK"} {
    continue
  }
  dict set start_clock_nets $name 1
  set net [$block findNet $name]
  set expected [lsort [concat $pins [expr {[dict exists $new_sinks $name] ? [dict get $new_sinks $name] : {}}]]]
  if {$net eq "NULL" || [net_pins $net] ne $expected} {
    lappend changed "clock net $name"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $start_clock_nets [$net getName]]} {
    lappend changed "clock net [$net getName]"
  }
}
record "start cells, pins and [dict size $start_clock_nets] clock nets changed: [llength $changed]"
if {[llength $changed]} {
  record "changed: [lrange $changed 0 19]"
  error "the change moved start cells or pins or changed the clock tree"
}
dict for {leaf sinks} $new_sinks {
  record "clock net $leaf gains [join [lmap sink $sinks {join $sink /}] {, }]"
}

# no cell of either reading of the ban
set bufx3 0
foreach inst [$block getInsts] {
  if {[string match BUFx3_* [[$inst getMaster] getName]]} {
    incr bufx3
  }
}
set left [banned_instances]
record "banned instances: [tcl::mathop::+ 0 {*}[dict values $left]], BUFx3: $bufx3"
if {[dict size $left] || $bufx3} {
  error "banned cells are left in the layout: $left, BUFx3 $bufx3"
}
report_new_cells "revision B"
record "start cells swept: [llength $removed_cells]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $revb_db/revb_final.spef
read_spef $revb_db/revb_final.spef
read_constraints
report_slack "final"

write_db $results/revb_final.odb
write_def $results/revb_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/revb_final.v

# the new registers as the DEF names them
set channel [open $results/revb_final.def]
set text [read $channel]
close $channel
foreach line [read_list $::env(REVB_CHANGED)] {
  lassign $line name kind
  if {$kind eq "new"} {
    set inst [find_inst $name]
    if {[string first "- [$inst getName] [[$inst getMaster] getName]" $text] < 0} {
      error "the DEF has no component [$inst getName]"
    }
    record "new register in the DEF: [$inst getName] [[$inst getMaster] getName]"
  }
}
record_run_time
