if {[llength $argv] < 6} {
  puts stderr "usage: held_equivalence_job.tcl FOLDER NETLIST CLOCKS BUDGET_S THREADS LIBERTY.."
  exit 2
}
set argv [lassign $argv folder netlist clocks budget threads]
set libraries $argv

# The chains drive scan_out in the layout while the RTL ties it low, so that port alone leaves the copy.
# Every other output bit is compared.
set in [open $netlist]
set text [read $in]
close $in
if {![regsub {(module\s+\w+\s*\([^;]*?),\s*scan_out\s*([^;]*\);)} $text {\1\2} text]
    || ![regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text]} {
  puts stderr "$netlist: no scan_out port to take off"
  exit 1
}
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
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
