#!/usr/bin/env tclsh
if {[llength $argv] ni {3 4 6}} {
  puts stderr "usage: placement_kept.tcl BANNED_CELLS.txt START.def CHANGED.def \[LEAST_SHARE \[START_NAME CHANGED_NAME\]\]"
  exit 2
}
lassign $argv listing frozen_def eco_def least start_name changed_name
if {$start_name eq {}} {
  set start_name "start layout"
  set changed_name "changed layout"
}
if {$least eq {}} {
  set least 0.95
}
if {![string is double -strict $least] || $least <= 0 || $least > 1} {
  puts stderr "the least share $least is not a fraction"
  exit 2
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set file [open $listing]
foreach cell [split [read $file] \n] {
  if {$cell ne {}} {
    set banned($cell) 1
  }
}
close $file
if {![array size banned]} {
  fail "no cells in $listing"
}

# taps and endcaps are TAPCELL masters in this kit, fill comes as FILLER and DECAP masters
proc kind {master} {
  if {[info exists ::banned($master)]} {
    return banned
  }
  if {[regexp {^(TAPCELL|ENDCAP|FILLER|DECAP)} $master]} {
    return physical
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    return macro
  }
  return logic
}

# {name {master place}} of every component, places in microns with the orientation
proc components {path} {
  set file [open $path]
  set units 0
  set expected -1
  set statement {}
  set found {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> expected]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 2
      break
    }
    append statement " " [string trim $line]
    if {![string match *\; $statement]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);$} $statement -> name master rest]} {
      close $file
      fail "$path: cannot read component [string range $statement 0 80]"
    }
    if {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient]} {
      if {!$units} {
        close $file
        fail "$path: components come before the DEF units"
      }
      set place [format "%.4f %.4f %s" [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
    } else {
      set place unplaced
    }
    dict set found [string map {\\ {}} $name] [list $master $place]
    set statement {}
  }
  close $file
  if {$inside != 2} {
    fail "$path: no complete COMPONENTS section"
  }
  if {[string trim $statement] ne {} || [dict size $found] != $expected} {
    fail "$path: read [dict size $found] components of the $expected declared"
  }
  return $found
}

set frozen [components $frozen_def]
set eco [components $eco_def]

# logic cells of the frozen layout
set total 0
set left_out [dict create banned 0 physical 0 macro 0]
foreach kind {kept moved removed resized} {
  set logic($kind) 0
}
dict for {name cell} $frozen {
  lassign $cell master place
  set kind [kind $master]
  if {$kind ne "logic"} {
    dict incr left_out $kind
    continue
  }
  incr total
  if {![dict exists $eco $name]} {
    incr logic(removed)
    continue
  }
  lassign [dict get $eco $name] new_master new_place
  if {$new_place eq $place && $place ne "unplaced"} {
    incr logic(kept)
  } else {
    incr logic(moved)
  }
  if {$new_master ne $master} {
    incr logic(resized)
  }
}
if {!$total} {
  fail "no logic cells in $frozen_def"
}

# every cell but fill and taps, macros and banned cells included
foreach kind {added removed resized moved} {
  set change($kind) 0
}
dict for {name cell} $frozen {
  lassign $cell master place
  if {[kind $master] eq "physical"} continue
  if {![dict exists $eco $name]} {
    incr change(removed)
    continue
  }
  lassign [dict get $eco $name] new_master new_place
  if {$new_master ne $master} {
    incr change(resized)
  }
  if {$new_place ne $place} {
    incr change(moved)
  }
}
set count [dict create frozen,banned 0 eco,banned 0 frozen,BUFx3 0 eco,BUFx3 0]
dict for {name cell} $eco {
  set master [lindex $cell 0]
  set kind [kind $master]
  if {$kind ne "physical" && ![dict exists $frozen $name]} {
    incr change(added)
  }
  if {$kind eq "banned"} {
    dict incr count eco,banned
  }
  if {[string match BUFx3_* $master]} {
    dict incr count eco,BUFx3
  }
}
dict for {name cell} $frozen {
  set master [lindex $cell 0]
  if {[kind $master] eq "banned"} {
    dict incr count frozen,banned
  }
  if {[string match BUFx3_* $master]} {
    dict incr count frozen,BUFx3
  }
}

set share [expr {double($logic(kept)) / $total}]
puts "start:   $start_name, $frozen_def"
puts "changed: $changed_name, $eco_def"
puts [format "logic cells of the start         %7d (left out: %d banned, %d macros, %d taps, endcaps and fill)" \
  $total [dict get $left_out banned] [dict get $left_out macro] [dict get $left_out physical]]
puts [format "  kept in place                  %7d" $logic(kept)]
puts [format "  moved                          %7d" $logic(moved)]
puts [format "  removed                        %7d" $logic(removed)]
puts [format "  resized                        %7d" $logic(resized)]
puts [format "cells of the changed layout against the start: %d added, %d removed, %d resized, %d moved" \
  $change(added) $change(removed) $change(resized) $change(moved)]
puts [format "BUFx3 instances: %d in the start, %d in the changed layout" [dict get $count frozen,BUFx3] [dict get $count eco,BUFx3]]
puts [format "banned instances: %d in the start, %d in the changed layout" [dict get $count frozen,banned] [dict get $count eco,banned]]
if {$share < $least} {
  fail [format "placement kept for %.2f%% of the logic cells, below %.0f%%" [expr {100 * $share}] [expr {100 * $least}]]
}
puts [format "PASS placement kept for %.2f%% of the logic cells (at least %.0f%%)" [expr {100 * $share}] [expr {100 * $least}]]
