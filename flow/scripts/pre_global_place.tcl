# =============================================================================
# pre_global_place.tcl : fixed port registers and room for the tree
# =============================================================================

set script_dir [file dirname [info script]]

source [file join $script_dir output_register.tcl]
source [file join $script_dir far_port_register.tcl]

set ::tree_reserve_action reserve
source [file join $script_dir tree_reserve.tcl]
