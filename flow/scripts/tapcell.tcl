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

# Rows under a hard blockage (the north corridor and the channels around the
# target table) take no cells, so their taps would only stand in the
# legalizer's way.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
            [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "tapcell: $removed taps removed under hard blockages"
