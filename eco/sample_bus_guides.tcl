# =============================================================================
# sample_bus_guides.tcl : global-route capacity for the stepping B guides
# =============================================================================

# Sourced by eco_route.tcl (ECO_GUIDES_TCL) in the guides phase of stepping
# B, after the layer reserves of pre_global_route.tcl and ahead of the
# global route of the whole design.
#
# The gap between the north oscillator table and template carries lane 1's
# far-port nets (204 of the 239 vertical wires that cross it at y 1090 um
# on base7b's routed layout), and stepping B adds the 49 bus legs at each
# height. The edit takes the wires of all of them off, and with met2's 20%
# reserve the global route of run b7t found the gap a few tracks short: it
# sent sample_i[10]'s first gap leg west through the other gap and back
# along the corridor (about 2 mm), and the 239 nets' guides summed 218 mm,
# several of them 3.5 mm long. Their routes then broke the slew limit by up
# to 4.3 ns at ss. The detailed router of b7t laid 180 met2 wires across the
# gap at y 1060 um with no marker, so the guides are planned with met2's
# whole capacity. On b7t's repair database that kept every bus guide in
# the corridor, gaps and band, and took the 239 nets' guides to 95 mm (149
# mm with a 10% reserve), at the same 30 congestion entries. A region
# adjustment over the gap cannot serve: it only lowers capacity, and
# lowered the region's first row and column by the part of a tile that it
# covers (492 congestion entries, GRT-0116). (Run record: post-route ECO
# stage, section 7.)

set_global_routing_layer_adjustment met2 0.0
puts "sample_bus_guides: met2 planned at its whole capacity"
