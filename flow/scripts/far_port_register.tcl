# =============================================================================
# far_port_register.tcl : lane 1's port-1 registers at the north faces
# =============================================================================

# Lane 1 reads port 1 of template A and oscillator table A, whose data and
# part of whose address pins lie on the north faces, away from the band.
# Its address and select registers and the capture flops of its read data
# stand in the channel over each macro, under the corridor, fixed before
# global placement. The transport registers behind the capture flops are
# left to the placer. Uses blocked and widest_variant of output_register.tcl.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(6.0 * $dbu)}]

set corridor_bottom [expr {[[$block getCoreArea] yMax] - round(60.0 * $dbu)}]

# A flop behind a pin, through inverters and buffers
proc driving_flop {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
}

proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $x
}

foreach unit {u_template_a u_sincos_a} {
    set macro ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${unit}*" [$inst getName]]} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        error "far_port_register: no macro $unit"
    }
    set box [$macro getBBox]

    # Capture flops of port 1 and the registers behind its address and select
    set targets {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match dout1* $pin] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
                    lappend targets [list [pin_x $iterm] $inst]
                }
            }
        } elseif {[string match addr1* $pin] || $pin eq "csb1"} {
            set flop [driving_flop $iterm]
            if {$flop ne ""} {
                lappend targets [list [pin_x $iterm] $flop]
            }
        }
    }
    if {[llength $targets] < 30} {
        error "far_port_register: [llength $targets] port-1 registers at $unit"
    }

    # Rows of the channel over the macro, nearest first
    set x_start [expr {[$box xMin] + $halo}]
    set x_end   [expr {[$box xMax] - $halo}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] + $halo && [$row_box yMax] <= $corridor_bottom
            && [$row_box xMin] <= $x_start && [$row_box xMax] >= $x_end} {
            lappend rows [list [$row_box yMin] $row]
        }
    }
    set rows [lsort -integer -increasing -index 0 $rows]
    if {![llength $rows]} {
        error "far_port_register: no rows over $unit"
    }

    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set cell [$inst getBBox]
            if {[$cell yMin] >= [$box yMax] && [$cell yMax] <= $corridor_bottom && [$cell xMax] > $x_start && [$cell xMin] < $x_end} {
                lappend obstacles [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
            }
        }
    }

    # Each flop takes the free slot nearest its pin, the lower rows first
    set placed 0
    foreach entry [lsort -integer -index 0 $targets] {
        lassign $entry target inst
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        set width  [widest_variant [$inst getMaster]]
        set height [[$inst getMaster] getHeight]
        set best ""
        foreach row_entry $rows {
            lassign $row_entry y row
            set site [[$row getSite] getWidth]
            set x0   [lindex [$row getOrigin] 0]
            set x    [expr {$x0 + int(round(double(min(max($target - $width / 2, $x_start), $x_end - $width) - $x0) / $site)) * $site}]
            for {set step 0} {$step < 400} {incr step} {
                foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                    if {$candidate < $x_start || $candidate + $width > $x_end} continue
                    if {![blocked $candidate $y [expr {$candidate + $width}] [expr {$y + $height}] $obstacles]} {
                        set cost [expr {abs($candidate - $target) + 2 * ($y - [$box yMax])}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $candidate $y [$row getOrient]]
                        }
                        break
                    }
                }
                if {$best ne "" && [lindex $best 2] == $y} break
            }
        }
        if {$best eq ""} {
            error "far_port_register: no slot for [$inst getName] over $unit"
        }
        lassign $best cost x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        incr placed
    }
    puts [format "far_port_register: %d flops fixed over %s, y %.1f-%.1f um" $placed $unit \
              [expr {double([$box yMax]) / $dbu}] [expr {double($corridor_bottom) / $dbu}]]
}
