# =============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# =============================================================================

# -----------------------------------------------------------------------------
# Small gated groups
# -----------------------------------------------------------------------------

# The builder gives a clock gate of a few registers a root buffer and two
# leaf buffers, all clkbuf_16. In the target state, 64 gates of 16 and 24
# flops spread over the bit slices of its read multiplexers, those trees
# raised the cell area where the flops stand by a quarter. A gate of at most
# 32 registers drives its leaf buffers directly, without the root buffer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set small_group 32

proc group_leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[string match clkbuf_* [$inst getName]]} {
            lappend found {*}[group_leaves [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set trimmed 0
foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[llength [group_leaves $gated_net]] > $small_group} continue

    # The root buffer is the gate's only load and drives only buffers.
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$root getName]]} continue
    set root_net [[$root findITerm X] getNet]
    set branches [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [lmap iterm $branches {expr {[string match clkbuf_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]] != [llength $branches]} continue

    foreach iterm $branches {
        $iterm disconnect
        $iterm connect $gated_net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr trimmed
}
puts "post_cts: $trimmed clock gates of at most $small_group registers drive their leaf buffers directly"

# The estimator still holds the destroyed nets until it runs again.
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# The tree's root buffer stands at the centre of its sinks, so the port
# would drive a millimetre of wire. A buffer by each clock pin takes that
# load off the outside driver.
foreach clock_port {core_clk ring_clk} {
    set box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
    set x [expr {double([[$block getCoreArea] xMin]) / $dbu + 10.0}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net $clock_port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
        -buffer_name ${clock_port}_pin_buffer -net_name ${clock_port}_pin
}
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
