# Rows are cut one um around the macros, so the 5.89 and 6.75 um macro channels keep 3.89 and 4.75 um of rows. Every row piece
# gets a tap at each end, and taps at most 25 um apart inside, within sign-off's 30 um.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
