#!/usr/bin/env tclsh
if {[llength $argv] ni {2 3}} {
  puts stderr "usage: routes_changed.tcl FIRST.def SECOND.def \[REROUTED.txt\]"
  exit 2
}
lassign $argv first_def second_def listing

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# {name {pins routing}} of every net of the NETS section. The segments of a route are sorted, so that
# a net written again in another order still counts as kept.
proc nets {path} {
  set file [open $path]
  set expected -1
  set inside 0
  set statement {}
  set found [dict create]
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*NETS\s+(\d+)\s*;} $line -> expected]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+NETS} $line]} {
      set inside 2
      break
    }
    append statement " " [string trim $line]
    if {![string match *\; $statement]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)(.*);$} $statement -> name rest]} {
      close $file
      fail "$path: cannot read net [string range $statement 0 80]"
    }
    set pins {}
    set routing {}
    foreach part [split [regsub -all {\s\+\s+} $rest \x01] \x01] {
      set part [string trim $part]
      if {[regexp {^(ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)$} $part -> kind route]} {
        foreach segment [split [regsub -all {\s+NEW\s+} $route \x01] \x01] {
          lappend routing "$kind [regsub -all {\s+} [string trim $segment] { }]"
        }
      } elseif {[regexp {^\(} $part]} {
        set pins [lsort [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} $part]]
      }
    }
    dict set found $name [list $pins [lsort $routing]]
    set statement {}
  }
  close $file
  if {$inside != 2} {
    fail "$path: no complete NETS section"
  }
  if {[string trim $statement] ne {} || [dict size $found] != $expected} {
    fail "$path: read [dict size $found] nets of the $expected declared"
  }
  return $found
}

set first [nets $first_def]
set second [nets $second_def]

set rerouted {}
set reconnected 0
set removed 0
dict for {name net} $first {
  if {![dict exists $second $name]} {
    incr removed
    continue
  }
  lassign $net pins routing
  lassign [dict get $second $name] new_pins new_routing
  if {$new_routing ne $routing} {
    lappend rerouted $name
  }
  if {$new_pins ne $pins} {
    incr reconnected
  }
}
set added 0
dict for {name net} $second {
  if {![dict exists $first $name]} {
    incr added
  }
}

if {$listing ne {}} {
  set file [open $listing w]
  puts $file [join $rerouted \n]
  close $file
}
puts "nets: [dict size $first] in $first_def, [dict size $second] in $second_def"
puts [format "nets of the second layout against the first: %d rerouted, %d with other pins, %d added, %d removed" \
  [llength $rerouted] $reconnected $added $removed]
foreach name [lrange $rerouted 0 9] {
  puts "rerouted $name"
}
if {[llength $rerouted] > 10} {
  puts "rerouted ... [expr {[llength $rerouted] - 10}] more[expr {$listing ne {} ? " in $listing" : ""}]"
}
