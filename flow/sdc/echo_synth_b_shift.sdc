# =============================================================================
# echo_synth_b_shift.sdc : stepping B scan shift mode
# =============================================================================

set ::echo_synth_mode shift
source [file join [file dirname [info script]] echo_synth_b.sdc]
