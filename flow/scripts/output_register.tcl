# =============================================================================
# output_register.tcl : sample bus register at the north channel's mouth
# =============================================================================

# Stepping B takes the sample bus north through the gap between the north
# oscillator table and template, so the register that drives the bus stands
# in the band at that gap's mouth. From there it reaches the east pins of
# the base and the north-west pins of stepping B alike. The flops are placed
# before global placement and fixed, so that the placer pulls their fan-in
# towards them and no later step moves them. Each flop keeps room on its
# east side for the widest drive strength of its kind, to which repair may
# size it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Register flops
# -----------------------------------------------------------------------------

# The flop behind each sample bus port, found from the port's net
set flops {}
foreach bterm [$block getBTerms] {
    if {![string match "sample_*" [$bterm getName]]} continue
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![[[lindex $drivers 0] getMaster] isSequential]} {
        error "output_register: port [$bterm getName] is not driven by one flop"
    }
    lappend flops [lindex $drivers 0]
}
if {[llength $flops] != 49} {
    error "output_register: [llength $flops] sample bus flops, expected 49"
}

# -----------------------------------------------------------------------------
# Channel mouth
# -----------------------------------------------------------------------------

proc find_macro_of {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${unit}*" [$inst getName]]} {
            return $inst
        }
    }
    error "output_register: no macro $unit"
}

set table    [[find_macro_of u_sincos_a] getBBox]
set template [[find_macro_of u_template_a] getBBox]
if {[$table xMax] >= [$template xMin]} {
    error "output_register: the north oscillator table does not stand west of the template"
}

# The block spans the gap less a halo at each side and stands under the
# lower of the two macros, halo and one spare row below it.
set halo    [expr {round(6.0 * $dbu)}]
set x_start [expr {[$table xMax] + $halo}]
set x_end   [expr {[$template xMin] - $halo}]
set y_top   [expr {min([$table yMin], [$template yMin]) - $halo}]

# -----------------------------------------------------------------------------
# Legal slots
# -----------------------------------------------------------------------------

# Cells already placed (the well taps) are kept clear of.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMax] > $x_start && [$box xMin] < $x_end && [$box yMax] > $y_top - 40 * $dbu && [$box yMin] < $y_top} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc blocked {x0 y0 x1 y1 obstacles} {
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Rows that cross the gap, from the macros downwards
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_top && [$box xMin] <= $x_start && [$box xMax] >= $x_end} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Widest drive strength of a cell's kind, in database units
proc widest_variant {master} {
    regsub {_[0-9]+$} [$master getName] {} kind
    set width [$master getWidth]
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {[regexp "^${kind}_\\d+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

# Flops by port name, so that each bit pair stands side by side
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set placed 0
foreach entry $rows {
    if {$placed == [llength $flops]} break
    lassign $entry y row
    set site  [[$row getSite] getWidth]
    set x0    [lindex [$row getOrigin] 0]
    set x     [expr {$x0 + int(ceil(double($x_start - $x0) / $site)) * $site}]
    set orient [$row getOrient]
    while {$placed < [llength $flops]} {
        set inst  [lindex $flops $placed]
        set width [widest_variant [$inst getMaster]]
        set height [[$inst getMaster] getHeight]
        if {$x + $width > $x_end} break
        if {[blocked $x $y [expr {$x + $width}] [expr {$y + $height}] $obstacles]} {
            incr x $site
            continue
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        incr placed
        set x [expr {$x + $width}]
    }
}
if {$placed != [llength $flops]} {
    error "output_register: placed $placed of [llength $flops] flops at the channel mouth"
}
puts [format "output_register: %d flops fixed at x %.1f-%.1f um, y below %.1f um" \
          $placed [expr {double($x_start) / $dbu}] [expr {double($x_end) / $dbu}] [expr {double($y_top) / $dbu}]]
