# =============================================================================
# tapcell.tcl : rows cut around the macros, and well taps
# =============================================================================

# The halo keeps cells off the macro pins so that the router can reach them
# from every side. Along the north and south faces it reaches past the
# global-route cell that holds the macro's edge: a face 0.8 um above a cell
# boundary leaves that cell almost no vertical capacity, and with a 5 um
# halo the first row of cells over the south oscillator table still had
# its pins there (run base-grt-1: 133 overflow, all in those cells).
set halo_x 5.0
set halo_y 7.0

tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

