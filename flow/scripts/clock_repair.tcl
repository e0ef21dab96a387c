# =============================================================================
# clock_repair.tcl : clock sink slew repair on the routed tree
# =============================================================================

# Sourced by the ECO stage's repair session once the parasitics are in. The
# clocks check holds every register clock pin to 150 ps at tt, which is
# about 0.23 ns at ss on this tree (ss over tt 1.52 on base13c's global
# route). The tree's leaves are sized for about 130 ps at tt on placement
# estimates, and routed wire takes some over: on base8_eco a leaf missed by
# 46 ps, and a larger leaf alone still missed by 10 ps, since the reroute
# lengthened its net and its far sink stayed 158 um from the others (Run
# record: closure of the routed base, section 23).
#
# A leaf whose registers read over ECO_CLOCK_SLEW at ss takes the next
# clkbuf size. A clkbuf_16 leaf still over keeps the half of its sinks
# nearer to it and gives the other half to a clkbuf_16 at their centre, fed
# from the leaf's own input net, so every register stays six cells from the
# pin. A per-target gate's clock pin is not a register pin, but one that
# reads over ECO_GATE_SLEW at ss (on base13c's global route up to 1.58 ns,
# 500 um from the centre buffer beside the coarse gate) moves with the
# other gates of its net to clkbuf_16 buffers beside them, one for each
# group of gates within 300 um (half perimeter), one stage more.

set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne "" ? $::env(ECO_CLOCK_SLEW) : 0.205}]
set gate_slew_limit  [expr {[info exists ::env(ECO_GATE_SLEW)] && $::env(ECO_GATE_SLEW) ne "" ? $::env(ECO_GATE_SLEW) : 0.40}]
set clock_sizes      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set ::clock_largest  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Sinks of a net that the repair may move: register and gate clock pins,
# not the tree's buffers or the antenna diodes
proc clock_sinks {net_name} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[regexp {__(clkbuf|buf|clkinv|inv|diode)_} [[[$iterm getInst] getMaster] getName]]} continue
        lappend sinks [list $pin $iterm]
    }
    return $sinks
}

proc worst_slew {sinks} {
    set worst 0.0
    foreach sink $sinks {
        set slew [get_property [lindex $sink 0] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "clock_repair: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

# Groups of sinks whose box is at most span um across (half perimeter),
# by halving along the longer side
proc sink_groups {sinks span} {
    set places [lmap sink $sinks {pin_place [lindex $sink 1]}]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $sinks] < 2 || $width + $height <= $span * $dbu} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach sink $sinks place $places {
        lappend keyed [list [lindex $place $axis] $sink]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [sink_groups [lrange $sorted $half end] $span]]
}

# A clkbuf_16 at the centre of the sinks' box, which drives them
proc clock_driver {name input_net sinks} {
    set block [ord::get_db_block]
    set places [lmap sink $sinks {pin_place [lindex $sink 1]}]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set inst [odb::dbInst_create $block $::clock_largest $name]
    if {$inst eq "NULL"} {
        error "clock_repair: instance $name exists"
    }
    $inst setLocation [expr {$x - [$::clock_largest getWidth] / 2}] [expr {$y - [$::clock_largest getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    foreach sink $sinks {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $net
    }
    foreach name [list [$input_net getName] [$net getName]] {
        est::estimate_parasitic_net [sta::find_net $name]
    }
    return $inst
}

set clock_nets {}
foreach net [$block getNets] {
    if {[regexp {^core_clk_(leaf|centre)_[0-9]+_net$} [$net getName]]} {
        lappend clock_nets [$net getName]
    }
}
set clock_nets [lsort -dictionary $clock_nets]

# Larger leaves
set resized 0
foreach net_name $clock_nets {
    if {![string match core_clk_leaf_* $net_name]} continue
    set sinks [clock_sinks $net_name]
    if {![llength $sinks] || [worst_slew $sinks] <= $clock_slew_limit} continue
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
    set before [worst_slew $sinks]
    replace_cell [get_cells [$driver getName]] [lindex $clock_sizes [expr {$size + 1}]]
    incr resized
    puts [format "clock_repair: %s %.3f ns, %s to %s, %.3f ns" $net_name $before [$driver getName] \
              [lindex $clock_sizes [expr {$size + 1}]] [worst_slew $sinks]]
}

# Split leaves and moved gates
set split 0
foreach net_name $clock_nets {
    set sinks [clock_sinks $net_name]
    if {![llength $sinks]} continue
    set worst [worst_slew $sinks]
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set gates [expr {[llength [lsearch -all -regexp [lmap sink $sinks {[[[lindex $sink 1] getInst] getMaster] getName}] sdlclkp]] == [llength $sinks]}]
    if {$gates && $worst > $gate_slew_limit} {
        foreach group [sink_groups $sinks 300] {
            incr split
            set inst [clock_driver eco_clock_gates_$split $net $group]
            puts [format "clock_repair: %s %.3f ns, %d gate clock pins to %s, %.3f ns" $net_name $worst \
                      [llength $group] [$inst getName] [worst_slew $group]]
        }
        continue
    }
    if {$gates || ![string match core_clk_leaf_* $net_name] || $worst <= $clock_slew_limit} continue
    if {[$driver getMaster] ne $::clock_largest || [llength $sinks] < 2} continue
    lassign [pin_place [$driver findITerm X]] dx dy
    set far [lsort -integer -decreasing -index 2 [lmap sink $sinks {
        lassign [pin_place [lindex $sink 1]] x y
        list {*}$sink [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    set far [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
    incr split
    set inst [clock_driver eco_clock_leaf_$split [[$driver findITerm A] getNet] $far]
    puts [format "clock_repair: %s %.3f ns, %d far sinks to %s, %.3f and %.3f ns" $net_name $worst \
              [llength $far] [$inst getName] [worst_slew [clock_sinks $net_name]] [worst_slew $far]]
}
puts "clock_repair: $resized leaves resized, $split nets split, limits $clock_slew_limit ns and $gate_slew_limit ns at ss"
