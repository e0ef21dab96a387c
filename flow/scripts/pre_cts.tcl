# =============================================================================
# pre_cts.tcl : tie spacing and the reserved flops returned
# =============================================================================

set script_dir [file dirname [info script]]

source [file join $script_dir tie_padding.tcl]

set ::tree_reserve_action release
source [file join $script_dir tree_reserve.tcl]
