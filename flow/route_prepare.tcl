# No cell has a pin above M4 and the SRAMs obstruct only up to M4, so M5 to M7 keep a smaller reserve
# for pin access. With the platform's 0.25 everywhere, the neck between the north row and the park SRAM
# overflowed the reserve on M6 although free tracks were left.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
