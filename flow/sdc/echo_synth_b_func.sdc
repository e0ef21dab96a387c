# =============================================================================
# echo_synth_b_func.sdc : stepping B functional mode
# =============================================================================

set ::echo_synth_mode func
source [file join [file dirname [info script]] echo_synth_b.sdc]
