# =============================================================================
# tapcell.tcl : rows cut around the macros, and well taps
# =============================================================================

# The halo keeps cells off the macro pins so that the router can reach them
# from every side.
set macro_halo 5.0

tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

