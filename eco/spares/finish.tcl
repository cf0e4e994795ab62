set stage 3_finish
set input $::env(SPARES_DB)/3_detailed_route.odb
source eco/spares/setup.tcl
set results $::env(SPARES_RESULTS)
file mkdir $results

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# start cells as run 36 left them
set changed {}
set start [dict create]
foreach line [read_list $spares_db/start_cells.txt] {
  lassign $line name master x y orient status
  dict set start $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
      || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    lappend changed $name
  }
}
set added [lmap inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [is_filler [[$inst getMaster] getName]]} continue
  set inst
}]
set strangers [lmap inst $added {
  if {[is_spare [$inst getName]]} continue
  $inst getName
}]
record "start cells changed: [llength $changed], cells added other than spares and fill: [llength $strangers]"
if {[llength $changed] || [llength $strangers]} {
  error "start cells changed or cells were added: [lrange [concat $changed $strangers] 0 9]"
}

# every spare held, inputs on its own cluster's tie nets, outputs open
set faults {}
foreach inst $added {
  set name [$inst getName]
  regexp {^(spare_c\d+)_} $name -> prefix
  if {![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  if {[$block findNet $name] ne "NULL"} {
    lappend faults "$name is also the name of a net"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]]} {
      if {$net ne "NULL"} {
        lappend faults "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${prefix}_tielo ${prefix}_tiehi]} {
      lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    } elseif {![$net isDoNotTouch]} {
      lappend faults "[$net getName] is not dont_touch"
    }
  }
}
set faults [lsort -unique $faults]
record "spare cells: [llength $added] in [dict size [clusters]] clusters, faults: [llength $faults]"
if {[llength $faults]} {
  error "spare cells are not held and tied: [lrange $faults 0 9]"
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
  error "banned cells are in the layout: $left, BUFx3 $bufx3"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $spares_db/revb_spares.spef
read_spef $spares_db/revb_spares.spef
read_constraints
report_slack "final"

write_db $results/revb_spares.odb
write_def $results/revb_spares.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/revb_spares.v
record_run_time
