package require json

if {[llength $argv] != 2} {
  puts stderr "usage: revb_equivalence_verdict.tcl FOLDER EXIT_STATUS"
  exit 2
}
lassign $argv folder status

# eqcheck's exit status stands; timeout's 124 means the run overran its own wall budget
if {$status == 124} {
  puts "equivalence: timed out"
  exit $status
}
if {[catch {open $folder/report.json} file]} {
  puts "equivalence: exit $status and no report"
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
set comparison [dict get $report comparison]
puts [format "equivalence: exit %d, %s, %d outputs and %d box pins compared" $status [dict get $report verdict] \
  [dict get $report counted outputs_compared] [dict get $report counted box_pins_compared]]
if {[dict get $report why] ne ""} {
  puts "equivalence: [dict get $report why]"
}
foreach difference [dict get $comparison differences] {
  if {![dict exists $difference golden]} {
    puts "equivalence: a difference the report does not name"
    continue
  }
  set frames [expr {[dict exists $difference frames] ? " after [dict get $difference frames] frames" : ""}]
  puts "equivalence: [dict get $difference golden] differs$frames"
}
if {$status == 0 && [dict get $report exit_code] != 0} {
  exit 1
}
exit $status
