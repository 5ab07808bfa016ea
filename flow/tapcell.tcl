# Row pieces under LMF_ROW_MIN_WIDTH beside a macro are dropped, so pin
# channels carry wires only and no cell is left without a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(LMF_ROW_MIN_WIDTH)
