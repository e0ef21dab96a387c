# =============================================================================
# pre_global_route.tcl : layer capacity and tie spacing for routing
# =============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# Lower metals lose most capacity to pin access and the rails. These are set
# here and not for the placer, which would inflate cells by them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
