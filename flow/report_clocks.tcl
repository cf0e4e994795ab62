set clock_report [open $::env(REPORTS_DIR)/${::clock_report_stage}_clocks.rpt w]

# pins of each tree, walked from its port through buffers, inverters and clock gates
set clock_means {}
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets {*}[get_nets -quiet [get_full_name $source]]
  }
  set tree_pins {}
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      } else {
        lappend sinks $pin
      }
    }
  }

  # latency and skew over the sinks, late arrival at the slowest corner
  set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set clock_means [get_name $clock] $mean
  set slews [lmap pin $tree_pins {list [get_property $pin slew_max] [get_full_name $pin]}]
  set worst_slew [lindex [lsort -real -index 0 $slews] end]
  puts $clock_report [format "%-9s sinks %5d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps  worst slew %5.1f ps at %s" \
    [get_name $clock] [llength $sinks] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] {*}$worst_slew]

  # bank clock pins
  foreach pin $sinks {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      puts $clock_report [format "%-9s bank clock pin slew %5.1f ps  latency %6.1f ps  at %s" [get_name $clock] \
        [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}

# spread of the registers on port paths around the mean arrival of their clock
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(clk|apb_pclk|scan_.*|rst_n|apb_presetn)$} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_out* [get_name $port]]} {
    lappend data_outputs $port
  }
}
set port_spread {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
  foreach clock_pin [get_pins -of_objects $cell] {
    if {![get_property $clock_pin is_register_clock]} continue
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - [dict get $clock_means $clock]}]
    if {![dict exists $port_spread $clock] || abs($offset) > abs([lindex [dict get $port_spread $clock] 0])} {
      dict set port_spread $clock [list $offset [get_full_name $clock_pin]]
    }
  }
}
dict for {clock worst} $port_spread {
  puts $clock_report [format "%-9s port registers: farthest %+.1f ps from the mean at %s" $clock {*}$worst]
}
close $clock_report
report_clock_skew >> $::env(REPORTS_DIR)/${::clock_report_stage}_clocks.rpt
