package require json

if {[llength $argv] < 6} {
  puts stderr "usage: revc_compare.tcl FOLDER NETLIST_A NETLIST_B DATABASE_NETLIST CLOCKS LIBERTY.."
  exit 2
}
set argv [lassign $argv folder netlist_a netlist_b database_netlist clocks]
set libraries $argv
set eqcheck [expr {[info exists ::env(EQCHECK)] ? $::env(EQCHECK) : "eqcheck"}]
set folder [file normalize $folder]
file delete -force $folder
file mkdir $folder/in

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc report {text} {
  puts $text
  set channel [open $::folder/compare.rpt a]
  puts $channel $text
  close $channel
}

# instances of a flat netlist: name, cell and the text of the instance up to its semicolon
proc instances {text} {
  set found [dict create]
  foreach {match cell name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $text] {
    if {$cell in {module input output inout wire}} {
      continue
    }
    dict set found [string trimleft $name \\] $cell
  }
  return $found
}

proc is_register {cell} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell
}

proc registers {text} {
  dict filter [instances $text] script {name cell} {is_register $cell}
}

proc escaped {name} {
  if {[regexp {^\w+$} $name]} {
    return $name
  }
  return "\\$name "
}

# the pin connection of one instance
proc pin_net {text name pin} {
  set start [string first "[escaped $name](" $text]
  if {$start < 0} {
    set start [string first "[escaped $name] (" $text]
  }
  if {$start < 0} {
    error "instance $name is not in the netlist"
  }
  set body [string range $text $start [string first ";" $text $start]]
  if {![regexp "\\.$pin\\(\\s*(\\\\\\S+ |\[^)\\s\]+)\\s*\\)" $body -> net]} {
    error "instance $name has no pin $pin"
  }
  return [string trim $net]
}

# the driver of a net among the instance outputs the netlist names
proc clock_driver {text net} {
  if {[regexp "^\\w+$" $net] && [regexp -line "^\\s*input\\s+(\\\[\[^\]\]*\\\]\\s*)?$net\\s*;" $text]} {
    return [list port $net]
  }
  set pattern "\\.(GCLK|Y)\\(\\s*[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $net]\\s*\\)"
  set at [regexp -indices -inline $pattern $text]
  if {![llength $at]} {
    error "no driver of the clock net $net"
  }
  set before [string range $text 0 [lindex $at 0 0]]
  regexp {.*\n\s*\w+\s+(\\\S+|\w+)\s*\(} $before -> name
  regexp "\\.(\\w+)\\(" [string range $text {*}[lindex $at 0]] -> pin
  return [list pin [string trimleft $name \\] $pin]
}

# a copy of a netlist in which the D pin of the named registers, and the named macro input pins
# (INSTANCE.PIN[BIT]), are held low
proc hold_data {text names} {
  foreach name $names {
    if {[regexp {^(.*)\.(\w+)(\[\d+\])?$} $name -> instance pin bit] && [dict exists $::macros_b $instance]} {
      set text [hold_macro_pin $text $instance $pin $bit]
      continue
    }
    set start [string first "[escaped $name](" $text]
    if {$start < 0} {
      set start [string first "[escaped $name] (" $text]
    }
    set end [string first ";" $text $start]
    set body [string range $text $start $end]
    if {![regsub {\.D\(\s*(\\\S+ |[^)\s]+)\s*\)} $body {.D(1'b0)} body]} {
      error "register $name has no D pin"
    }
    set text [string replace $text $start $end $body]
  }
  return $text
}

# one bit of a macro's input bus, taken off its net and tied low
proc hold_macro_pin {text instance pin bit} {
  set start [string first "[escaped $instance](" $text]
  if {$start < 0} {
    set start [string first "[escaped $instance] (" $text]
  }
  if {$start < 0} {
    error "macro $instance is not in the netlist"
  }
  set end [string first ";" $text $start]
  set body [string range $text $start $end]
  if {$bit eq ""} {
    if {![regsub "\\.$pin\\(\\s*(\\\\\\S+ |\[^)\\s\]+)\\s*\\)" $body ".$pin\(1'b0)" body]} {
      error "macro $instance has no pin $pin"
    }
  } else {
    if {![regexp "\\.$pin\\(\\{(\[^\}\]*)\\}\\)" $body -> bus]} {
      error "macro $instance has no bus on $pin"
    }
    set nets [lmap net [split $bus ,] {string trim $net}]
    set index [expr {[llength $nets] - 1 - [string trim $bit {[]}]}]
    lset nets $index "1'b0"
    set body [string map [list $bus [join $nets {, }]] $body]
  }
  string replace $text $start $end $body
}

set text_a [read_file $netlist_a]
set text_b [read_file $netlist_b]
set macros_b [dict filter [instances $text_b] script {name cell} {string match fakeram* $cell}]
set registers_a [registers $text_a]
set registers_b [registers $text_b]
report "registers: [dict size $registers_a] in [file tail $netlist_a], [dict size $registers_b] in [file tail $netlist_b]"

# registers that revision C adds stand in a copy of revision B with their data held low, on the net
# that drives their clock in revision A, so that every register pairs with one of the same name
set new_registers [lsort [lmap name [dict keys $registers_b] {
  if {[dict exists $registers_a $name]} continue
  set name
}]]
set removed_registers [lsort [lmap name [dict keys $registers_a] {
  if {[dict exists $registers_b $name]} continue
  set name
}]]
if {[llength $removed_registers]} {
  report "registers that revision C removes: $removed_registers"
  exit 1
}
set additions ""
set index 0
foreach name $new_registers {
  set clock [clock_driver $text_b [pin_net $text_b $name CLK]]
  if {[lindex $clock 0] eq "port"} {
    set clock_net [lindex $clock 1]
  } else {
    set clock_net [pin_net $text_a [lindex $clock 1] [lindex $clock 2]]
  }
  set output [lindex [regexp -inline {\.(QN?)\(} [string range $text_b [string first [escaped $name] $text_b] end]] 1]
  append additions "  wire revc_added_$index;\n"
  append additions "  [dict get $registers_b $name] [escaped $name] (.$output\(revc_added_$index), .CLK($clock_net), .D(1'b0));\n"
  incr index
  report "new register: $name, clock [string trim $clock_net]"
}
set end [string last endmodule $text_a]
set text_a [string replace $text_a $end $end+8 "${additions}endmodule"]

set library_list "\['[join $libraries {', '}]'\]"
set clock_list "\['[join $clocks {', '}]'\]"

# register by register; a round that finds differences holds their data low in both netlists and runs
# again, until the rest is proved equal
set changed {}
for {set round 1} {$round <= 4} {incr round} {
  write_file $folder/in/a_$round.v [hold_data $text_a $changed]
  write_file $folder/in/b_$round.v [hold_data $text_b $changed]
  set job [open $folder/job_$round.yaml w]
  puts $job "input_paths: \['in/a_$round.v', 'in/b_$round.v'\]"
  puts $job "verilog_design1_top: 'boaster_atc'"
  puts $job "verilog_design2_top: 'boaster_atc'"
  puts $job "liberty_files: $library_list"
  puts $job "registers: paired"
  puts $job "clock: $clock_list"
  puts $job "max_reported_differences: 10000"
  puts $job "threads: 8"
  puts $job "budget_wall_s: 1200"
  puts $job "report_json: 'report_$round.json'"
  puts $job "log_file: 'eqcheck_$round.log'"
  close $job
  set status [catch {exec -ignorestderr sh -c "cd $folder && $eqcheck --config job_$round.yaml > run_$round.log 2>&1"}]
  set result [json::json2dict [read_file $folder/report_$round.json]]
  set verdict [dict get $result verdict]
  report "round $round: $verdict (exit [dict get $result exit_code]) with [llength $changed] registers held"
  if {$verdict eq "EQUIVALENT"} {
    break
  }
  if {$verdict ne "NOT-EQUIVALENT"} {
    report "no answer from the equivalence check: [dict get $result why]"
    exit 1
  }
  set found 0
  foreach difference [dict get $result comparison differences] {
    set point [dict get $difference candidate]
    if {[regexp {^(.*):data$} $point -> name] && [dict exists $registers_b $name]} {
      # a register's next state
    } elseif {[regexp {^(.*)\.(\w+)(\[\d+\])?$} $point -> instance pin] && [dict exists $macros_b $instance]} {
      set name $point
    } else {
      report "a point other than a register's data or a macro input differs: $point"
      exit 1
    }
    if {$name ni $changed} {
      lappend changed $name
      incr found
    }
  }
  if {!$found} {
    report "round $round names no new difference"
    exit 1
  }
}
if {$verdict ne "EQUIVALENT"} {
  report "the differences did not close in four rounds"
  exit 1
}

# the list, and the registers of the database that it names
set changed [lsort $changed]
if {![llength $changed]} {
  report "revision C changes no register"
  exit 1
}
set database [instances [read_file $database_netlist]]
set missing {}
set channel [open $folder/changed_registers.txt w]
set macro_points 0
foreach name $changed {
  if {[regexp {^(.*)\.(\w+)(\[\d+\])?$} $name -> instance pin] && [dict exists $macros_b $instance]} {
    if {![dict exists $database $instance]} {
      lappend missing $instance
    }
    puts $channel [list $name macro [dict get $macros_b $instance]]
    report "macro input: $name"
    incr macro_points
    continue
  }
  set kind [expr {$name in $new_registers ? "new" : "changed"}]
  if {$kind eq "changed" && ![dict exists $database $name]} {
    lappend missing $name
  }
  puts $channel [list $name $kind [dict get $registers_b $name]]
  report "$kind register: $name ([dict get $registers_b $name])"
}
close $channel
if {[llength $missing]} {
  report "registers or macros that the database lacks: $missing"
  exit 1
}
report "changed points: [llength $changed], [expr {[llength $changed] - $macro_points}] registers, [llength $new_registers] of them new, and $macro_points macro inputs"
