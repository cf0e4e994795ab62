# clocks, both at the tester period
create_clock -name clk -period 10000 [get_ports clk]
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

# shift mode: scan enable high, both resets held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# every port at half the tester period, from the mean clock arrival at its registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival apb_pclk]

set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set clk_inputs [get_ports {eng* ep_* xlt_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  -filter "direction == input"]
set clk_outputs [get_ports {eng* ep_* xlt_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
  -filter "direction == output"]

set_input_delay {*}$clk_arrival -max 5000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 5000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

set_input_delay {*}$pclk_arrival -max 5000 $pclk_inputs
set_input_delay {*}$pclk_arrival -min 0 $pclk_inputs
set_output_delay {*}$pclk_arrival -max 5000 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0 $pclk_outputs

# clock domain crossings
# The functional crossings between clk and apb_pclk stay asynchronous while shifting, and no chain
# crosses between the clocks.
# handshake data and synchronizer inputs: bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# asynchronous clocks: hold across the boundary does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
