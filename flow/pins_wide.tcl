set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge_end $::env(PIN_EDGE_END)

proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Each group gets a stretch of the south edge in proportion to its pins, so the order of the groups
# along the edge is fixed and each one spreads over its stretch.
proc place_groups {groups start end} {
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set pitch [expr {($end - $start) / double($total)}]
  set x $start
  foreach names $groups {
    set next [expr {$x + $pitch * [llength $names]}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x $next] -pin_names $names -group -order
    set x $next
  }
}

# engine ports on the west half of the south edge, engine 0 westmost
set engine_groups {}
foreach engine {0 1 2 3} {
  set names [list eng${engine}_req_valid eng${engine}_req_ready {*}[bits eng${engine}_req_data 112]]
  lappend names eng${engine}_flt_valid eng${engine}_flt_ready {*}[bits eng${engine}_flt_data 28]
  lappend engine_groups $names
}
place_groups $engine_groups $edge_end [expr {$die_width / 2}]

# the translated port and the endpoint streams on the east half
set stream_groups {}
foreach {stream width} {xlt_ 104 ep_treq_ 128 ep_tcpl_ 128 ep_inv_ 128 ep_icpl_ 128} {
  lappend stream_groups [list ${stream}valid ${stream}ready {*}[bits ${stream}data $width]]
}
place_groups $stream_groups [expr {$die_width / 2}] [expr {$die_width - $edge_end}]

# West edge, below the bank row: the core clock at the middle, the APB port south of it, the resets
# and the APB clock north of it, and scan near the south corner.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {round($die_height / 2 / 0.048) * 0.048}]] \
  -force_to_die_boundary
set apb_names [list apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12]]
lappend apb_names {*}[bits apb_pwdata 32] {*}[bits apb_prdata 32] apb_pready apb_pslverr
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle - 19}] [expr {$middle - 1}]] \
  -pin_names $apb_names -group -order
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle + 1}] [expr {$middle + 7}]] \
  -pin_names {rst_n apb_pclk apb_presetn}
set_io_pin_constraint -region left:8-35 -pin_names [list scan_en {*}[bits scan_in 8] {*}[bits scan_out 8]]
