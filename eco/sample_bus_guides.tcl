# =============================================================================
# sample_bus_guides.tcl : global-route capacity of the north gap, stepping B
# =============================================================================

# Sourced by eco_route.tcl (ECO_GUIDES_TCL) in the guides phase of stepping
# B, after the layer reserves of pre_global_route.tcl and ahead of the
# global route of the whole design.
#
# The gap between the north oscillator table and template carries lane 1's
# far-port nets (204 of the 239 vertical wires that cross it at y 1090 um
# on base7b's routed layout), and stepping B adds the 49 bus legs at each
# height. Against the global router's vertical capacity there (met2 less its
# 20% reserve, met4 less the power straps), about 280 tracks, that is a few
# nets too many: on run b7t it sent sample_i[10]'s first gap leg west
# through the other gap and back along the corridor, about 2 mm. The
# detailed router of b7t laid 180 met2 wires across the gap at y 1060 um
# with no marker, so the gap's met2 reserve is taken off here (Run record:
# post-route ECO stage, section 7).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc gap_macro {block unit} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}/*" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "sample_bus_guides: no macro in $unit"
}

set table    [gap_macro $block u_sincos_a]
set template [gap_macro $block u_template_a]
set gap [list [expr {double([$table xMax]) / $dbu}] \
              [expr {double(min([$table yMin], [$template yMin])) / $dbu}] \
              [expr {double([$template xMin]) / $dbu}] \
              [expr {double(max([$table yMax], [$template yMax])) / $dbu}]]
if {[lindex $gap 2] - [lindex $gap 0] < 40} {
    error "sample_bus_guides: no gap between u_sincos_a and u_template_a"
}
set_global_routing_region_adjustment $gap -layer met2 -adjustment 0.0
puts [format "sample_bus_guides: met2 reserve off in x %.1f-%.1f um, y %.1f-%.1f um" \
          [lindex $gap 0] [lindex $gap 2] [lindex $gap 1] [lindex $gap 3]]
