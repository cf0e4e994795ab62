set stage 7_finish
set input $::env(ECO_OUT)/6_check.odb
source eco/setup.tcl
set results $::env(ECO_RESULTS)

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# pins, macros, taps and the clock tree as frozen
set changed {}
set channel [open $eco_out/frozen_fixed.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "pin"} {
    lassign $line kind name layer x_low y_low x_high y_high
    set found 0
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x_low && [$box yMin] == $y_low
              && [$box xMax] == $x_high && [$box yMax] == $y_high} {
            set found 1
          }
        }
      }
    }
  } else {
    lassign $line kind name master x y orient
    set inst [$block findInst $name]
    set found [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq $master
      && [$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient}]
  }
  if {!$found} {
    lappend changed "$kind $name"
  }
}
close $channel
set frozen [read_frozen]
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    incr clock_cells
    set name [$inst getName]
    if {![dict exists $frozen $name] || [dict get $frozen $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed "clock cell $name"
    }
  }
}
record "pins, macros, taps and $clock_cells clock cells changed: [llength $changed]"
if {[llength $changed]} {
  record "changed: [lrange $changed 0 19]"
  error "the ECO changed pins, macros, taps or the clock tree"
}

set share [report_moved]
if {$share > 5.0} {
  error "more than 5% of the frozen logic cells moved"
}

set bufx3_own 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUFx3_* $master] && (![dict exists $frozen [$inst getName]]
      || [lindex [dict get $frozen [$inst getName]] 0] ne $master)} {
    incr bufx3_own
  }
}
record "BUFx3 cells added or resized by the ECO: $bufx3_own"
set left [banned_instances]
record "banned instances: [tcl::mathop::+ 0 {*}[dict values $left]]"
if {[dict size $left] || $bufx3_own} {
  error "banned cells are left in the layout: $left"
}

write_db $results/eco_final.odb
write_def $results/eco_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/eco_final.v
