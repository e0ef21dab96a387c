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
# Channels around the target table
# -----------------------------------------------------------------------------

# The channels above and below the table carry the queues' port-0 pins and
# every west pin's net into the band, so they hold no cells. Each blockage covers whole
# rows, as the corridor's does.
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "floorplan.tcl: no macro matches $pattern"
}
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
set table      [macro_box *u_target_table*]
set queue_due  [macro_box *u_queue_due*]
set queue_info [macro_box *u_queue_info*]
row_blockage [$table xMin] [$queue_info yMax] [$table xMax] [$table yMin]
row_blockage [$table xMin] [$table yMax] [$table xMax] [$queue_due yMin]

# Cells in the edge strip in front of the table would reach the band only
# across it, so that stretch of the strip takes only the nets of the pins
# at the channel mouths.
row_blockage [$core xMin] [$table yMin] [$table xMin] [$table yMax]
