# =============================================================================
# floorplan.tcl : macros, pins and keep-outs of the floorplan
# =============================================================================

set script_dir [file dirname [info script]]

source [file join $script_dir macros.tcl]
source [file join $script_dir pins.tcl]

# -----------------------------------------------------------------------------
# North corridor
# -----------------------------------------------------------------------------

# Stepping B runs the sample bus and its repeaters along the north edge, so
# the corridor holds no cells. Nets still cross it to the macro faces under
# it. The blockages here are soft with a density of 1%: global placement
# keeps cells out, while the rows keep their well taps and the legalizer
# may still use them for a stray cell. Each covers whole rows.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set corridor_rows [expr {int(ceil(60.0 * $dbu / $row_height))}]
set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]
set corridor_bottom [expr {[$core yMin] + ($row_count - $corridor_rows) * $row_height}]
set corridor_blockage [odb::dbBlockage_create $block [$core xMin] $corridor_bottom [$core xMax] [$core yMax]]
$corridor_blockage setSoft
$corridor_blockage setMaxDensity 1.0

# -----------------------------------------------------------------------------
# Strips behind the macros
# -----------------------------------------------------------------------------

# The SRAMs block met1 to met4, so a cell between a macro and the core edge
# or the corridor, or in a gap between two macros narrower than a channel,
# reaches the band only around a macro. Global placement counts no such
# detour and spreads units over both sides, so these strips hold no cells.
# The channels over and under the target table, and the edge strip in front
# of it, are such gaps. Each blockage covers whole rows, as the corridor's
# does.
proc row_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
    set y1 [expr {[$core yMin] + (($y1 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    $blockage setMaxDensity 1.0
}

set strip_limit [expr {80 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

foreach box $macro_boxes {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    # Core edges and corridor
    set west  [expr {$x0 - [$core xMin]}]
    set east  [expr {[$core xMax] - $x1}]
    set south [expr {$y0 - [$core yMin]}]
    set north [expr {$corridor_bottom - $y1}]
    if {$west > 0 && $west < $strip_limit} {
        row_blockage [$core xMin] $y0 $x0 $y1
    }
    if {$east > 0 && $east < $strip_limit} {
        row_blockage $x1 $y0 [$core xMax] $y1
    }
    if {$south > 0 && $south < $strip_limit} {
        row_blockage $x0 [$core yMin] $x1 $y0
    }
    if {$north > 0 && $north < $strip_limit} {
        row_blockage $x0 $y1 $x1 $corridor_bottom
    }

    # Gaps to the macros east and north
    foreach other $macro_boxes {
        set gap_x [expr {[$other xMin] - $x1}]
        set low   [expr {max($y0, [$other yMin])}]
        set high  [expr {min($y1, [$other yMax])}]
        if {$gap_x > 0 && $gap_x < $strip_limit && $high > $low} {
            row_blockage $x1 $low [$other xMin] $high
        }
        set gap_y [expr {[$other yMin] - $y1}]
        set left  [expr {max($x0, [$other xMin])}]
        set right [expr {min($x1, [$other xMax])}]
        if {$gap_y > 0 && $gap_y < $strip_limit && $right > $left} {
            row_blockage $left $y1 $right [$other yMin]
        }
    }
}

# -----------------------------------------------------------------------------
# Channels beside the target table
# -----------------------------------------------------------------------------

# The channels over and under the upright table carry the port-0 pins of
# both queues and of the table and the west pins' nets into the band. Both
# are over 80 um deep, but cells there would reach the other channel only
# across the table, so they hold no cells as far east as the table reaches.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach unit {u_target_table u_queue_due u_queue_info} {
        if {[string match "*${unit}*" [$inst getName]]} {
            set box_of($unit) [$inst getBBox]
        }
    }
    foreach unit {u_sincos_b u_template_b} {
        if {[string match "*${unit}*" [$inst getName]]} {
            set box_of_south($unit) [$inst getBBox]
        }
    }
}
set table_box $box_of(u_target_table)
row_blockage [$core xMin] [$box_of(u_queue_info) yMax] [$table_box xMax] [$table_box yMin]
row_blockage [$core xMin] [$table_box yMax] [$table_box xMax] [$box_of(u_queue_due) yMin]

# -----------------------------------------------------------------------------
# South channel
# -----------------------------------------------------------------------------

# The channel between u_sincos_b and u_template_b (108 um) holds the core
# clock's pin and root, carries the trunk up to the band at double width
# and spacing, and leads to both macros' port-1 pins on their south faces.
# Placed at the band's density it took 1,762 target-state cells on run
# base5, and 222 nets then crossed its mouth against about 300 vertical
# tracks on met2 and met4: global routing sent target-state nets up to
# 3 mm round the macros, and two of them made the setup miss (Run record:
# closure of the routed base, sections 14 and 15). The channel is kept
# free of cells like the strips above; a trial that let placement fill 30%
# of its sites still left 548 cells and 258 nets across the mouth.
set channel_west [$box_of_south(u_sincos_b) xMax]
set channel_east [$box_of_south(u_template_b) xMin]
set channel_top  [expr {min([$box_of_south(u_sincos_b) yMax], [$box_of_south(u_template_b) yMax])}]
if {$channel_east - $channel_west < $strip_limit} {
    error "floorplan: the south channel is [expr {($channel_east - $channel_west) / $dbu}] um wide, a strip"
}
row_blockage $channel_west [$core yMin] $channel_east $channel_top

# -----------------------------------------------------------------------------
# Band edge over u_sincos_b
# -----------------------------------------------------------------------------

# The north face of u_sincos_b carries its port-0 pins, and every read and
# write net of the table escapes through the band's first 90 um above it.
# Placed at the band's density, that strip ended global routing on run
# base9 with 24 gcells one track over at x 848 to 1,228 um, y 407 to 503 um
# (GRT-0116), and on base8 it held the late markers of detailed routing and
# the detoured nets that broke the slew limit (Run record: closure of the
# routed base, sections 21, 23 and 24). Placement takes at most half of the
# strip's sites.
set edge_bottom [$box_of_south(u_sincos_b) yMax]
set edge_top    [expr {$edge_bottom + 90 * $dbu}]
set edge_blockage [odb::dbBlockage_create $block [$box_of_south(u_sincos_b) xMin] $edge_bottom \
                       [$box_of_south(u_sincos_b) xMax] $edge_top]
$edge_blockage setSoft
$edge_blockage setMaxDensity 50.0
