#!/usr/bin/env tclsh
# A copy of a DEF in which one logic cell in STEP is moved one site to the right or renamed, taking turns.
# Only the COMPONENTS section is changed, so the copy serves the placement check and nothing else.
if {[llength $argv] != 4} {
  puts stderr "usage: placement_disturbed.tcl BANNED_CELLS.txt LAYOUT.def STEP OUTPUT.def"
  exit 2
}
lassign $argv listing layout step output
set site 54

set file [open $listing]
foreach cell [split [read $file] \n] {
  if {$cell ne {}} {
    set banned($cell) 1
  }
}
close $file

set in [open $layout]
set out [open $output w]
set inside 0
set logic 0
set moved 0
set renamed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*\+\s*PLACED\s*\(\s*)(-?\d+)(.*)$} $line \
                          -> lead name gap master middle x tail]
            && [regexp {_ASAP7_75t_(R|L|SL)$} $master] && ![regexp {^(TAPCELL|ENDCAP|FILLER|DECAP)} $master]
            && ![info exists banned($master)]} {
    if {[incr logic] % $step == 0} {
      if {($logic / $step) % 2} {
        set line "$lead$name$gap$master$middle[expr {$x + $site}]$tail"
        incr moved
      } else {
        set line "$lead${name}_renamed$gap$master$middle$x$tail"
        incr renamed
      }
    }
  }
  puts $out $line
}
close $in
close $out
puts "$output: $moved of $logic logic cells moved, $renamed renamed"
if {!$moved || !$renamed} {
  exit 1
}
