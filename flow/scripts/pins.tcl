# =============================================================================
# pins.tcl : port placement from the pin-order file
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Hooks are sourced inside a procedure, so what the procedures below share
# lives in the global namespace.
set ::die_x1 [expr {double([$die xMax]) / $dbu}]
set ::die_y1 [expr {double([$die yMax]) / $dbu}]

# Pin layer of each edge, with its tracks
set ::edge_layer   {west met3 east met3 north met2 south met2}
set ::track_offset {met3 0.34 met2 0.23}
set ::track_pitch  {met3 0.68 met2 0.46}
set ::pin_size     {met3 {1.0 0.3} met2 {0.3 1.0}}

# Pins keep clear of a macro that stands within this distance of the edge.
set ::edge_reach  30.0
set ::pin_keepout 10.0

# -----------------------------------------------------------------------------
# Pin-order file
# -----------------------------------------------------------------------------

# The base stepping's file, unless another is named
set pin_order_file [file join [file dirname [info script]] .. pins echo_synth.pins]
if {[info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne ""} {
    set pin_order_file $::env(PIN_ORDER_FILE)
}

proc expand_pins {words} {
    set pins {}
    foreach word $words {
        if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $word
        }
    }
    return $pins
}

# Runs by edge and rule, in the order of the file, each a list of groups
set runs [dict create]
set listed [dict create]
set handle [open $pin_order_file]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+([^:]*?)\s*:\s*(.*)$} $line -> edge rule words]} {
        error "pins.tcl: $pin_order_file:$line_number: no 'EDGE RULE : PINS'"
    }
    if {$edge ni {west east north south}} {
        error "pins.tcl: $pin_order_file:$line_number: unknown edge $edge"
    }
    set rule [regexp -all -inline {\S+} $rule]
    set valid [switch -- [lindex $rule 0] {
        gap     { expr {[llength $rule] == 3} }
        span    { expr {[llength $rule] == 1 && $edge in {west east}} }
        end     { expr {[llength $rule] == 2 && [string is double -strict [lindex $rule 1]]
                        && [lindex $rule 1] > 0.0 && [lindex $rule 1] <= 1.0} }
        default { expr 0 }
    }]
    if {!$valid} {
        error "pins.tcl: $pin_order_file:$line_number: rule '$rule' is not valid on the $edge edge"
    }
    set group [expand_pins [regexp -all -inline {\S+} $words]]
    if {![llength $group]} {
        error "pins.tcl: $pin_order_file:$line_number: no pins"
    }
    foreach name $group {
        if {$name eq "-"} continue
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins.tcl: $pin_order_file:$line_number: no port $name"
        }
        if {[dict exists $listed $name]} {
            error "pins.tcl: $pin_order_file:$line_number: $name is listed twice"
        }
        dict set listed $name 1
    }
    dict lappend runs [concat $edge $rule] $group
}
close $handle
puts "pins: [dict size $listed] pins in [dict size $runs] runs from $pin_order_file"

# -----------------------------------------------------------------------------
# Places along an edge
# -----------------------------------------------------------------------------

proc macro_box {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}/*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pins.tcl: [llength $found] macros in $unit, expected one"
    }
    return [[lindex $found 0] getBBox]
}

# Middle of the gap between two macros' boxes, along the edge
proc gap_centre {edge first second} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set a [macro_box $first]
    set b [macro_box $second]
    if {$edge in {west east}} {
        lassign [list [$a yMin] [$a yMax] [$b yMin] [$b yMax]] a0 a1 b0 b1
    } else {
        lassign [list [$a xMin] [$a xMax] [$b xMin] [$b xMax]] a0 a1 b0 b1
    }
    if {$a1 <= $b0} {
        return [expr {($a1 + $b0) / 2.0 / $dbu}]
    }
    if {$b1 <= $a0} {
        return [expr {($b1 + $a0) / 2.0 / $dbu}]
    }
    error "pins.tcl: $first and $second leave no gap along the $edge edge"
}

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

# West and east runs are laid from north to south, north and south runs
# from west to east.
proc place_run {edge rule groups} {
    set layer  [dict get $::edge_layer $edge]
    set offset [dict get $::track_offset $layer]
    set track  [dict get $::track_pitch $layer]
    set pitch  [expr {4 * $track}]
    set direction [expr {$edge in {west east} ? -1 : 1}]
    set length    [expr {$edge in {west east} ? $::die_y1 : $::die_x1}]

    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    set slots [expr {$count + 4 * ([llength $groups] - 1)}]
    set empty [llength [lsearch -all -exact [concat {*}$groups] -]]

    switch -- [lindex $rule 0] {
        gap {
            set centre [gap_centre $edge {*}[lrange $rule 1 2]]
            set start [expr {$centre - $direction * ($slots - 1) * $pitch / 2.0}]
        }
        span {
            set longest {0.0 0.0}
            foreach span [free_spans $edge] {
                if {[lindex $span 1] - [lindex $span 0] > [lindex $longest 1] - [lindex $longest 0]} {
                    set longest $span
                }
            }
            lassign $longest low high
            if {$slots * $pitch > $high - $low} {
                set pitch [expr {2 * $track}]
            }
            if {$slots * $pitch > $high - $low} {
                error "pins.tcl: $count pins do not fit the longest free span of the $edge edge"
            }
            set start [expr {($low + $high - $direction * ($slots - 1) * $pitch) / 2.0}]
        }
        end {
            set fraction [lindex $rule 1]
            set point [expr {$direction > 0 ? $fraction * $length : (1.0 - $fraction) * $length}]
            set start [expr {$point - $direction * ($slots + 3) * $pitch}]
        }
    }
    set finish [expr {$start + $direction * ($slots - 1) * $pitch}]
    if {min($start, $finish) < 0.0 || max($start, $finish) > $length} {
        error "pins.tcl: the $edge run '$rule' of $slots slots runs off the edge"
    }

    set position $start
    set first 1
    foreach group $groups {
        if {!$first} {
            set position [expr {$position + $direction * 4 * $pitch}]
        }
        set first 0
        foreach name $group {
            if {$name ne "-"} {
                set track_position [expr {$offset + $track * round(($position - $offset) / $track)}]
                switch -- $edge {
                    west  { set location [list 0.0 $track_position] }
                    east  { set location [list $::die_x1 $track_position] }
                    south { set location [list $track_position 0.0] }
                    north { set location [list $track_position $::die_y1] }
                }
                place_pin -pin_name $name -layer $layer -location $location \
                    -pin_size [dict get $::pin_size $layer] -force_to_die_boundary -placed_status
            }
            set position [expr {$position + $direction * $pitch}]
        }
    }
    puts [format "pins: %d on the %s edge (%s), %.2f um apart, from %.2f to %.2f um" \
              [expr {$count - $empty}] $edge $rule $pitch $start $finish]
}

dict for {key groups} $runs {
    place_run [lindex $key 0] [lrange $key 1 end] $groups
}

# Every port must have been placed by the file. The pins are fixed, so that
# the pin placer of the placement stage leaves them where they are.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            $bpin setPlacementStatus FIRM
            set placed 1
        }
    }
    if {!$placed || ![dict exists $listed [$bterm getName]]} {
        error "pins.tcl: [$bterm getName] is in no group of $pin_order_file"
    }
}
