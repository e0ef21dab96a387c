# =============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# =============================================================================

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# The builder's root buffer of the ring clock stands at the centre of its
# sinks, so the port would drive a millimetre of wire. A buffer by the west
# pin takes that load off the outside driver. The core clock's root buffer
# already stands at its pin (clock_trunk.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
set x [expr {double([[$block getCoreArea] xMin]) / $dbu + 10.0}]
set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
insert_buffer -net ring_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ring_clk_pin_buffer -net_name ring_clk_pin
detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(ECHO_SYNTH_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
