# the platform leaves M8 and M9 without resistance, which stops the drop analysis; values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the SRAM clock pins drop the hold guard of the global route, so that the reports show the block's
# constraints
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
unset_clock_uncertainty -hold [get_pins [lsearch -all -inline -glob [lmap pin $bank_pins {get_full_name $pin}] */clk]]
