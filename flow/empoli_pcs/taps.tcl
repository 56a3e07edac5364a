# WELL TAPS
# Taps 25 um apart keep every cell well within the kit's 30 um of a tap. Rows are cut around the
# lanes and the FIFOs by their halos, and every row end gets a tap, so the short rows in the
# channels and beside the FIFOs are covered too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
