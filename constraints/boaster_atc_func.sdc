# clocks
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock tree edges
# The sign-off holds register clock pins to 60 ps at the typical corner. Here the same figure holds
# every pin of both trees at every corner, so the tree is built to it where its edges are slowest.
set_max_transition -clock_path 60 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ep_*} -filter "direction == output"]
set_load 10 [get_ports {xlt_*} -filter "direction == output"]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival apb_pclk]

# engine ports
set engine_inputs [get_ports {eng*_req_valid eng*_req_data[*] eng*_flt_ready}]
set engine_outputs [get_ports {eng*_req_ready eng*_flt_valid eng*_flt_data[*]}]
set_input_delay {*}$clk_arrival -max 470 $engine_inputs
set_input_delay {*}$clk_arrival -min 0 $engine_inputs
set_output_delay {*}$clk_arrival -max 530 $engine_outputs
set_output_delay {*}$clk_arrival -min 0 $engine_outputs

# endpoint streams and translated port
set stream_inputs [get_ports {ep_* xlt_*} -filter "direction == input"]
set stream_outputs [get_ports {ep_* xlt_*} -filter "direction == output"]
set_input_delay {*}$clk_arrival -max 640 $stream_inputs
set_input_delay {*}$clk_arrival -min 0 $stream_inputs
set_output_delay {*}$clk_arrival -max 640 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_arrival -max 4500 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 4500 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# scan ports
# The scan ports carry data only while shifting, which the shift mode times at the tester clock. Here
# they are static, and a zero delay makes them endpoints. Chain 7 is the apb_pclk chain, so its ports
# count from that clock as in the shift mode. Hold into the first flop of each chain stays checked,
# because shifting needs it and the layout is repaired in this mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival 0 [get_ports scan_en]
set_input_delay {*}$clk_arrival 0 $core_scan_inputs
set_input_delay {*}$pclk_arrival 0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_arrival 0 $core_scan_outputs
set_output_delay {*}$pclk_arrival 0 [get_ports {scan_out[7]}]
# static while the core clock runs, so the wires are bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
set_max_delay 1176 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_en settles long before a shift starts and is left free here, so it has no hold check
set_false_path -hold -from [get_ports scan_en]

# resets
# rst_n and apb_presetn are asynchronous and enter through two-flop reset synchronizers. A zero input
# delay makes the first stage an endpoint.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival 0 [get_ports apb_presetn]
# asynchronous resets: the wire is bounded to one core period instead of a clock budget
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# asynchronous resets: the synchronizer takes any arrival, so hold does not apply
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# clock domain crossings
# clk and apb_pclk are asynchronous. Every crossing is either a two-flop synchronizer or data held
# stable by the request and acknowledge handshake.
# handshake data and synchronizer inputs: bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# asynchronous clocks: hold across the boundary does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
