# No cell has a pin above M4 and the SRAMs obstruct only up to M4, so M5 to M7 keep a smaller reserve
# for pin access. With the platform's 0.25 everywhere, the neck between the north row and the park SRAM
# overflowed the reserve on M6 although free tracks were left.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# Detailed routing took 9 to 10 ps of hold off write-data paths into the SRAMs against the global
# route's estimate, so hold repair at this stage sees that much more than the 10 ps hold uncertainty at
# the SRAM clock pins. The flow's later reports keep it, and the block's constraints stay as they are.
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set bank_clock_pins [lsearch -all -inline -glob [lmap pin $bank_pins {get_full_name $pin}] */clk]
set_clock_uncertainty -hold [expr {10 + $::env(BANK_HOLD_GUARD)}] [get_pins $bank_clock_pins]
