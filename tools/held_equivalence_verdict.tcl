package require json

if {[llength $argv] != 3} {
  puts stderr "usage: held_equivalence_verdict.tcl FOLDER EXIT_STATUS SECONDS"
  exit 2
}
lassign $argv folder status seconds

# timeout's 124 means the run overran its own wall budget
if {$status == 124} {
  puts "equivalence: timed out after $seconds s"
  exit $status
}
if {[catch {open $folder/report.json} file]} {
  puts "equivalence: exit $status and no report after $seconds s"
  exit [expr {$status ? $status : 1}]
}
set report [json::json2dict [read $file]]
close $file

if {[catch {open $folder/eqcheck.log} file] == 0} {
  while {[gets $file line] >= 0} {
    if {[regexp {\[eqcheck\] (Verdict: .*)$} $line -> verdict]} {
      puts $verdict
    }
  }
  close $file
}

set compared [dict get $report counted outputs_compared]
set outputs [lmap design [dict get $report designs] {dict get $design compare_points top_outputs}]
puts [format "equivalence: exit %d, %s, %d outputs and %d box pins compared, %s s" $status [dict get $report verdict] \
  $compared [dict get $report counted box_pins_compared] $seconds]
if {[dict get $report why] ne ""} {
  puts "equivalence: [dict get $report why]"
}
foreach difference [dict get $report comparison differences] {
  if {![dict exists $difference golden]} {
    puts "equivalence: a difference the report does not name"
    continue
  }
  set frames [expr {[dict exists $difference frames] ? " after [dict get $difference frames] frames" : ""}]
  puts "equivalence: [dict get $difference golden] differs$frames"
}

# a pass counts only with every output bit of both designs compared
if {$status == 0} {
  if {[dict get $report exit_code] != 0} {
    puts "equivalence: the report's exit code is [dict get $report exit_code]"
    exit 1
  }
  if {[llength [lsort -unique $outputs]] != 1 || $compared != [lindex $outputs 0]} {
    puts "equivalence: $compared outputs compared of [join $outputs { and }]"
    exit 1
  }
}
exit $status
