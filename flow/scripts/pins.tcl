# =============================================================================
# pins.tcl : port placement by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Hooks are sourced inside a procedure, so what the procedures below share
# lives in the global namespace.
set ::die_x1 [expr {double([$die xMax]) / $dbu}]
set ::die_y1 [expr {double([$die yMax]) / $dbu}]

# met3 tracks
set ::track_offset 0.34
set ::track_pitch  0.68

# Pins keep clear of a macro that stands within this distance of the edge.
set ::edge_reach  30.0
set ::pin_keepout 10.0

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West edge, listed from north to south. The clocks stand between the ring
# and the pulse ports, near the middle of the edge.
set west_groups [list \
    [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]] \
    [concat ring_in_valid ring_in_sof [bus ring_in_data 16]] \
    [concat ring_out_valid ring_out_sof [bus ring_out_data 16]] \
    [list ring_clk ring_rst_n] \
    [list core_clk core_rst_n] \
    [concat pulse_valid pulse_time_load [bus pulse_time 32] [bus pulse_number 16]]]

# East edge
set east_groups [list \
    [concat sample_valid [bus sample_i 24] [bus sample_q 24]]]

# -----------------------------------------------------------------------------
# Free spans of an edge
# -----------------------------------------------------------------------------

# Spans of the west (x = 0) or east edge not faced by a macro near it, as
# {y0 y1} pairs from north to south.
proc free_spans {side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_x1 $::die_x1
    set die_y1 $::die_y1
    set edge_reach $::edge_reach
    set pin_keepout $::pin_keepout
    set blocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set near [expr {$side eq "west" ? $x0 < $edge_reach : $x1 > $die_x1 - $edge_reach}]
        if {$near} {
            lappend blocked [list [expr {double([$box yMin]) / $dbu - $pin_keepout}] \
                                  [expr {double([$box yMax]) / $dbu + $pin_keepout}]]
        }
    }
    set spans {}
    set top $die_y1
    foreach interval [lsort -real -decreasing -index 1 $blocked] {
        lassign $interval y0 y1
        if {$y1 < $top} {
            lappend spans [list $y1 $top]
        }
        set top [expr {min($top, $y0)}]
    }
    if {$top > 0} {
        lappend spans [list 0.0 $top]
    }
    return $spans
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The groups are laid from north to south, four tracks apart and with a gap
# of four pitches between groups, centred on the longest free span.
proc place_side {side groups} {
    set track_offset $::track_offset
    set track_pitch  $::track_pitch

    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    set slots [expr {$count + 4 * ([llength $groups] - 1)}]

    set longest {0.0 0.0}
    foreach span [free_spans $side] {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $longest 1] - [lindex $longest 0]} {
            set longest $span
        }
    }
    lassign $longest low high
    set pitch [expr {4 * $track_pitch}]
    if {$slots * $pitch > $high - $low} {
        set pitch [expr {2 * $track_pitch}]
    }
    if {$slots * $pitch > $high - $low} {
        error "pins.tcl: $count pins do not fit the longest free span of the $side edge"
    }

    set x [expr {$side eq "west" ? 0.0 : $::die_x1}]
    set y [expr {($low + $high + ($slots - 1) * $pitch) / 2.0}]
    set first 1
    foreach group $groups {
        if {!$first} {
            set y [expr {$y - 4 * $pitch}]
        }
        set first 0
        foreach name $group {
            set track_y [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
            place_pin -pin_name $name -layer met3 -location [list $x $track_y] \
                -pin_size {1.0 0.3} -force_to_die_boundary -placed_status
            set y [expr {$y - $pitch}]
        }
    }
    puts [format "pins: %d on the %s edge, %.2f um apart, within %.1f to %.1f um" $count $side $pitch $low $high]
}

# The west pins' nets reach the band through the channels over and under
# the target table, so the west groups are split between the two channel
# mouths: the test and ring ports over the table, the clocks and pulse
# ports under it.
proc place_at {side groups centre} {
    set pitch [expr {4 * $::track_pitch}]
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    set slots [expr {$count + 4 * ([llength $groups] - 1)}]
    set x [expr {$side eq "west" ? 0.0 : $::die_x1}]
    set y [expr {$centre + ($slots - 1) * $pitch / 2.0}]
    set first 1
    foreach group $groups {
        if {!$first} {
            set y [expr {$y - 4 * $pitch}]
        }
        set first 0
        foreach name $group {
            set track_y [expr {$::track_offset + $::track_pitch * round(($y - $::track_offset) / $::track_pitch)}]
            place_pin -pin_name $name -layer met3 -location [list $x $track_y] \
                -pin_size {1.0 0.3} -force_to_die_boundary -placed_status
            set y [expr {$y - $pitch}]
        }
    }
    puts [format "pins: %d on the %s edge, centred at %.1f um" $count $side $centre]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[string match *u_target_table* $name]} {
            set table_box [$inst getBBox]
        }
        if {[string match *u_queue_due* $name]} {
            set due_box [$inst getBBox]
        }
        if {[string match *u_queue_info* $name]} {
            set info_box [$inst getBBox]
        }
    }
}
set over  [expr {([$table_box yMax] + [$due_box yMin]) / 2.0 / $dbu}]
set under [expr {([$info_box yMax] + [$table_box yMin]) / 2.0 / $dbu}]
place_at west [lrange $west_groups 0 3] $over
place_at west [lrange $west_groups 4 end] $under
place_side east $east_groups

# Every port must have been placed by the lists above. The pins are fixed,
# so that the pin placer of the placement stage leaves them where they are.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            $bpin setPlacementStatus FIRM
            set placed 1
        }
    }
    if {!$placed} {
        error "pins.tcl: [$bterm getName] is in no interface group"
    }
}
