# Rows are cut one um around the macros, so the macro channels of about 6 and 7 um keep about 4 and 5 um of rows. Every row piece
# gets a tap at each end, and taps at most 25 um apart inside, within sign-off's 30 um.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
