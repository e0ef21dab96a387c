# =============================================================================
# pre_global_place.tcl : fixed sample register and room for the tree
# =============================================================================

set script_dir [file dirname [info script]]

source [file join $script_dir output_register.tcl]

set ::tree_reserve_action reserve
source [file join $script_dir tree_reserve.tcl]
