# Rows and taps. Row pieces narrower than the minimum, as in the lane
# channels and at the ends of the lane row, would get no tap, so they are
# dropped with the rows under the macros' halos.
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(ENGINE_ROW_HALO) \
  -halo_width_y $::env(ENGINE_ROW_HALO) \
  -row_min_width $::env(ENGINE_ROW_MIN_WIDTH)
