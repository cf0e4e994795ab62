add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps and pins on M9, a ring on M8 and M9 in the core margin
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}

# the stacks from the rails to M9 take the V8 pitch on every cut layer, since the default arrays
# under the straps break the V6 spacing
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(PDN_STACK_CUT_PITCH)

# the deck wants the V8 cuts under wide M8 further apart than the default array
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_V8_CUT_PITCH)

# M8 straps run only over the SRAMs. Above a row they would block the rail stacks within half a
# micron of them, so there the rails reach the M9 straps directly and the ring closes the mesh.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing $::env(PDN_SRAM_M5_SPACING) \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width $::env(PDN_SRAM_M8_WIDTH) -spacing $::env(PDN_SRAM_M8_SPACING) \
  -pitch $::env(PDN_SRAM_M8_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $::env(PDN_STACK_CUT_PITCH)
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $::env(PDN_V8_CUT_PITCH)
