if {[llength $argv] < 4} {
  puts stderr "usage: eqcheck_job.tcl FOLDER NETLIST CLOCKS LIBERTY.."
  exit 2
}
set argv [lassign $argv folder netlist clocks]
set libraries $argv

# the chains drive scan_out in the layout while the RTL ties it low, so the port leaves the copy
set in [open $netlist]
set text [read $in]
close $in
regsub {(module\s+\w+\s*\([^;]*?),\s*scan_out\s*([^;]*\);)} $text {\1\2} text
regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text
set out [open $folder/in/netlist.v w]
puts -nonewline $out $text
close $out

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'boaster_atc'"
puts $job "verilog_design2_top: 'boaster_atc'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['[join $clocks {', '}]'\]"
puts $job "reset: {rst_n: 0, apb_presetn: 0}"
puts $job "reset_cycles: 4"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 1200"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
