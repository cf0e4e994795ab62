if {[llength $argv] < 8} {
  puts stderr "usage: revb_equivalence_job.tcl FOLDER GOLDEN.v NETLIST.v CLOCKS DROPPED BUDGET_S THREADS LIBERTY.."
  exit 2
}
set argv [lassign $argv folder golden netlist clocks dropped budget threads]
set libraries $argv
set top boaster_atc

proc fail {message} {
  puts stderr $message
  exit 1
}

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_file {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# The dropped output bits are held low in both netlists, so that they compare equal whatever each one
# drives there. Every use of the port inside the top moves to a wire of its own, and the port is driven
# from that wire bit by bit, the dropped bits from a constant.
proc hold_low {text name bits} {
  if {![regexp -indices "\\mmodule\\s+$::top\\s*\\(\[^;\]*;" $text header]} {
    fail "no module $::top"
  }
  set body_start [expr {[lindex $header 1] + 1}]
  set body_end [string first "endmodule" $text $body_start]
  if {$body_end < 0} {
    fail "no end of module $::top"
  }
  set body [string range $text $body_start $body_end-1]
  if {![regexp "\\moutput\\s+\\\[\\s*(\\d+)\\s*:\\s*(\\d+)\\s*\\\]\\s*$name\\s*;" $body -> msb lsb]} {
    fail "no output bus $name in $::top"
  }
  set inner ${name}_design
  if {[regexp "\[\\s(,\{\]$inner\\M" $body]} {
    fail "$inner is in use in $::top"
  }

  # an escaped name starts with a backslash and holds no white space, so the port name stands alone
  # only after white space or punctuation
  set renamed [regsub -all "(\[\\s(,\{\])${name}(?=\[\\s\\\[;),\}=\])" $body "\\1$inner"]
  # a wire must be declared before its first use, so it goes right after the port
  if {[regexp "\\mwire\\s+\\\[\[^\]\]*\\\]\\s*$inner\\s*;" $renamed]} {
    set declaration ""
  } else {
    set declaration "\n  wire \[$msb:$lsb\] $inner;"
  }
  regsub "\\moutput(\\s+\\\[\[^\]\]*\\\]\\s*)$inner\\s*;" $renamed "output\\1$name;$declaration" renamed
  set lines {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set index $msb} {1} {incr index $step} {
    if {$index in $bits} {
      lappend lines "  assign $name\[$index\] = 1'b0;"
    } else {
      lappend lines "  assign $name\[$index\] = $inner\[$index\];"
    }
    if {$index == $lsb} break
  }
  foreach bit $bits {
    if {$bit < min($msb, $lsb) || $bit > max($msb, $lsb)} {
      fail "$name has no bit $bit"
    }
  }
  return "[string range $text 0 $body_start-1]$renamed[join $lines \n]\n[string range $text $body_end end]"
}

foreach bit $dropped {
  if {![regexp {^(\w+)\[(\d+)\]$} $bit -> name index]} {
    fail "$bit is no bit of a bus"
  }
  dict lappend drop $name $index
}

# The chains drive scan_out in both layouts, and the RTL that the first netlist is proved against ties
# it low, so the port leaves both copies.
proc prepare {path copy} {
  set text [read_file $path]
  if {![regsub {(module\s+\w+\s*\([^;]*?),\s*scan_out\s*([^;]*\);)} $text {\1\2} text]
      || ![regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text]} {
    fail "$path: no scan_out port to take off"
  }
  dict for {name bits} $::drop {
    set text [hold_low $text $name $bits]
  }
  write_file $copy $text
}
file mkdir $folder/in
prepare $golden $folder/in/golden.v
prepare $netlist $folder/in/netlist.v

set job [open $folder/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/netlist.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "clock: \['[join $clocks {', '}]'\]"
puts $job "reset: {rst_n: 0, apb_presetn: 0}"
puts $job "reset_cycles: 4"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "[join $dropped {, }] held low and scan_out taken off in both netlists"
