# As in the slice, taps every 25 um along each row, staggered between rows.
# Rows stop 4 um short of the macros in x and 2 um in y. The 4 um keep the
# spine macros' pin edges clear for their buses, and the endcaps, the
# legalizer's cells and the macros' input hold buffers all stay outside the
# plan's 2 um keep-out.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 4 \
    -halo_width_y 2
