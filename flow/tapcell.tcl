# rows are cut around the macros, and rows too short to hold a tap are dropped, so no cell sits in a halo or a pin channel
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)
