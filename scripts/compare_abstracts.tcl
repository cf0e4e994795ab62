#!/usr/bin/env tclsh
if {[llength $argv] != 2} {
  puts stderr "usage: compare_abstracts.tcl FIRST.lef SECOND.lef"
  exit 2
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# {macro size pins obstructions}: each pin a sorted list of its statements, geometry with its layer
proc abstract {path} {
  set file [open $path]
  set macro {}
  set size {}
  set pins [dict create]
  set obstructions {}
  set pin {}
  set section {}
  set layer {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq {} || [string match #* $line]} continue
    if {$macro eq {}} {
      if {[regexp {^MACRO\s+(\S+)$} $line -> macro]} {
        set section macro
      }
      continue
    }
    switch -regexp -matchvar word -- $line {
      {^END\s+(\S+)$} {
        set name [lindex $word 1]
        if {$section eq "pin" && $name eq $pin} {
          set section macro
        } elseif {$section eq "macro" && $name eq $macro} {
          set section done
          break
        } else {
          close $file
          fail "$path line $number: END $name inside $section"
        }
      }
      {^END$} {
        if {$section eq "port"} {
          set section pin
        } elseif {$section eq "obs"} {
          set section macro
        } else {
          close $file
          fail "$path line $number: END inside $section"
        }
      }
      {^PIN\s+(\S+)$} {
        set pin [lindex $word 1]
        if {$section ne "macro" || [dict exists $pins $pin]} {
          close $file
          fail "$path line $number: PIN $pin is nested or repeated"
        }
        dict set pins $pin {}
        set section pin
      }
      {^PORT$} {
        set section port
        set layer {}
      }
      {^OBS$} {
        set section obs
        set layer {}
      }
      {^LAYER\s+(\S+)} {
        set layer [lindex $word 1]
      }
      default {
        set statement [regsub -all {\s+} $line { }]
        switch -- $section {
          macro {
            if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line -> width height]} {
              set size "$width x $height"
            }
          }
          pin {
            dict lappend pins $pin $statement
          }
          port {
            dict lappend pins $pin "$layer $statement"
          }
          obs {
            lappend obstructions "$layer $statement"
          }
        }
      }
    }
  }
  close $file
  if {$section ne "done"} {
    fail "$path: no complete MACRO"
  }
  if {$size eq {} || ![dict size $pins]} {
    fail "$path: macro $macro has no SIZE or no pins"
  }
  dict for {name statements} $pins {
    dict set pins $name [lsort $statements]
  }
  return [list $macro $size $pins $obstructions]
}

lassign $argv first second
lassign [abstract $first] first_macro first_size first_pins first_obstructions
lassign [abstract $second] second_macro second_size second_pins second_obstructions

set failures {}
if {$first_macro ne $second_macro} {
  lappend failures "macro $first_macro, against $second_macro"
}
if {$first_size ne $second_size} {
  lappend failures "size $first_size, against $second_size"
}
dict for {name statements} $first_pins {
  if {![dict exists $second_pins $name]} {
    lappend failures "pin $name is missing from $second"
  } elseif {$statements ne [dict get $second_pins $name]} {
    set only_first [lmap statement $statements {
      expr {$statement in [dict get $second_pins $name] ? [continue] : $statement}
    }]
    set only_second [lmap statement [dict get $second_pins $name] {
      expr {$statement in $statements ? [continue] : $statement}
    }]
    lappend failures "pin $name differs: [join $only_first {, }] against [join $only_second {, }]"
  }
}
dict for {name statements} $second_pins {
  if {![dict exists $first_pins $name]} {
    lappend failures "pin $name is missing from $first"
  }
}

foreach shape $second_obstructions {
  set second_shape($shape) 1
}
set shared 0
foreach shape $first_obstructions {
  if {[info exists second_shape($shape)]} {
    incr shared
  }
}
puts "$first_macro: size $first_size, [dict size $first_pins] and [dict size $second_pins] pins"
puts "obstructions: [llength $first_obstructions] and [llength $second_obstructions] shapes, $shared alike"
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "[llength $failures] differences in outline and pins"
  exit 1
}
puts "PASS the same outline and pins"
