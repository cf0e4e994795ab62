set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# engine ports on the west edge, one group per engine
foreach engine {0 1 2 3} {
  set names [list eng${engine}_req_valid eng${engine}_req_ready {*}[bits eng${engine}_req_data 112]]
  lappend names eng${engine}_flt_valid eng${engine}_flt_ready {*}[bits eng${engine}_flt_data 28]
  set_io_pin_constraint -region left:* -pin_names $names -group -order
}

# endpoint streams and the translated port on the east edge
foreach {stream width} {xlt_ 104 ep_treq_ 128 ep_tcpl_ 128 ep_inv_ 128 ep_icpl_ 128} {
  set names [list ${stream}valid ${stream}ready {*}[bits ${stream}data $width]]
  set_io_pin_constraint -region right:* -pin_names $names -group -order
}

# apb at the north-east corner, above the slave and its registers
set apb_names [list apb_pclk apb_presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12]]
lappend apb_names {*}[bits apb_pwdata 32] {*}[bits apb_prdata 32] apb_pready apb_pslverr
set apb_start [expr {0.6 * $die_width}]
set apb_end [expr {0.95 * $die_width}]
set_io_pin_constraint -region top:$apb_start-$apb_end -pin_names $apb_names -group -order

# core clock at the middle of the north edge, its reset beside it
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary
set reset_start [expr {0.45 * $die_width}]
set reset_end [expr {0.49 * $die_width}]
set_io_pin_constraint -region top:$reset_start-$reset_end -pin_names {rst_n}

# scan on the south edge
set_io_pin_constraint -region bottom:* -pin_names [list scan_en {*}[bits scan_in 8] {*}[bits scan_out 8]]
