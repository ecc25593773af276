# ----------------------------------------------------------------------------
# taps.tcl  Row cutting, end caps and well taps
# ----------------------------------------------------------------------------
# Row pieces under 14 um are dropped: the tap placer leaves them without a
# tap, so a cell placed there would break the tap distance rule. The pin
# channels between macro pairs lose their rows this way and stay free for
# wiring.

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   14
