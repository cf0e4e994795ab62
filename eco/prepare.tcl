set stage 1_prepare
set input $::env(ECO_SOURCE)
source eco/setup.tcl

# banned and BUFx3 instances of the frozen layout
dict for {master count} [banned_instances] {
  record [format "banned %-24s %6d" $master $count]
}
record "banned instances: [tcl::mathop::+ 0 {*}[dict values [banned_instances]]]"
set bufx3 0
foreach inst [$block getInsts] {
  if {[string match BUFx3_* [[$inst getMaster] getName]]} {
    incr bufx3
  }
}
record "BUFx3 instances, kept as they are: $bufx3"

set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    incr fillers
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    error "filler [$inst getName] is left after remove_fillers"
  }
}
record "fillers removed: $fillers"

# The clock tree is locked like the macros and taps, so that no stage releases a clock cell to make room.
# Everything else stays where it is unless a stage releases it.
set locked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
record "clock tree cells locked: $locked"

# logic cells, for the share that moves
set firm 0
set channel [open $eco_out/frozen_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr firm
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && [string match CORE* [$master getType]]
      && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && [lsearch -exact $banned_cells [$master getName]] < 0} {
    puts $channel [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $channel
record "instances marked FIRM: $firm"

# pins, macros and taps, which finish compares
set channel [open $eco_out/frozen_fixed.txt w]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $channel [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIXED}} {
    puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $channel

write_db $eco_out/1_prepare.odb
