# ============================================================================
# tapcell.tcl : well taps and end caps
# ============================================================================
# Rows stop MACRO_ROWS_HALO_X and _Y short of every macro, which is the
# macros' placement halo. Taps stand 25 um apart in a checkerboard, so every
# cell is within 30 um of a tap on both of its wells.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)
