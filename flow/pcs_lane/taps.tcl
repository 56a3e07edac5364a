# WELL TAPS
# Taps 25 um apart, staggered between rows, keep every cell well within the kit's 30 um of a
# tap. Row ends get a tap too, so the short rows cut by the register files' halos are covered.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
