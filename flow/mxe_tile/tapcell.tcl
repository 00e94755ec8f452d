# Tile taps

# Place end caps and taps 25 um apart, inside the 30 um reach of the kit
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
