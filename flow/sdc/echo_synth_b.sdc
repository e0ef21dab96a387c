# =============================================================================
# echo_synth_b.sdc : stepping B constraints shared by every mode
# =============================================================================

# Stepping B keeps every constraint of the base stepping and widens the
# pulse and sample budgets for its package. The base file is read first,
# and the two interfaces are then constrained again on the same clock,
# which replaces their earlier delays.
source [file join [file dirname [info script]] echo_synth.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

if {$mode ne "shift"} {
    set pulse_budget  5.4
    set sample_budget 6.6
}

# Pulse events, west edge
set_input_delay {*}$core_outside -max $pulse_budget $pulse_ports
set_input_delay {*}$core_outside -min 0.0 $pulse_ports

# Sample bus, north edge
set_output_delay {*}$core_outside -max $sample_budget $sample_ports
set_output_delay {*}$core_outside -min 0.0 $sample_ports
