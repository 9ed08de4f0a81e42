# Taps every 25 um along each row, staggered between rows, keep every cell
# within about 13 um of a tap along both of its wells, well inside the kit's
# 30 um. Rows stop 2 um short of the macros, so no short row forms beside them.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 2
