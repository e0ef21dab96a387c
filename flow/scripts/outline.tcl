# =============================================================================
# outline.tcl : frozen core and die outline
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Measured areas
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set measured_area $cell_area

# -----------------------------------------------------------------------------
# Frozen outline
# -----------------------------------------------------------------------------

# The outline was derived once, at RTL freeze, from 436,530 um2 of
# synthesized cells (utilization basis and growth below, 1.4:1), and is
# fixed from then on, so that a later RTL change adds no row (echo_synth
# floorplan, section 2).
set die_width  $::env(OUTLINE_WIDTH)
set die_height $::env(OUTLINE_HEIGHT)

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Pins and the met5 strap ends sit in this margin.
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]

set rows        [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set sites       [expr {int(round(($die_width - 2 * $margin_x) / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
if {abs($core_height + 2 * $margin_y - $die_height) > 0.001 || abs($core_width + 2 * $margin_x - $die_width) > 0.001} {
    error "outline.tcl: $die_width x $die_height um is not whole rows and sites with the pin margins"
}

# Utilization that the frozen outline gives this netlist
set utilization $::env(CELL_UTILIZATION)
set growth      $::env(CELL_GROWTH)
set aspect      $::env(OUTLINE_ASPECT)
set placed_area [expr {$cell_area * $growth}]
set free_area   [expr {$core_width * $core_height - $macro_area}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach {label value} [list \
    "synthesized cell area um2" [format %.0f $measured_area] \
    "cell area used um2"        [format %.0f $cell_area] \
    "growth"                    $growth \
    "placed cell area um2"      [format %.0f $placed_area] \
    "utilization"               $utilization \
    "utilization at the outline" [format %.4f [expr {$placed_area / $free_area}]] \
    "free area um2"             [format %.0f $free_area] \
    "macro area um2"            [format %.0f $macro_area] \
    "core area um2"             [format %.0f [expr {$core_width * $core_height}]] \
    "core width um"             [format %.3f $core_width] \
    "core height um"            [format %.3f $core_height] \
    "die width um"              [format %.3f $die_width] \
    "die height um"             [format %.3f $die_height] \
    "aspect"                    [format %.4f [expr {$die_width / $die_height}]]] {
    puts $report [format "%-28s %s" $label $value]
    puts [format "outline: %-28s %s" $label $value]
}
close $report
