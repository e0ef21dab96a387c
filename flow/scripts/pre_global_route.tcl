# =============================================================================
# pre_global_route.tcl : layer capacity and tie spacing for routing
# =============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# Lower metals lose most capacity to pin access and the rails. These are set
# here and not for the placer, which would inflate cells by them. With
# 0.45, 0.35, 0.10 and 0.10 the route after the tree kept 770 overflow, at
# the channel mouths and along the south row's port-0 faces, mostly on the
# vertical layers; with 0.30, 0.20 and none on met3 and met4 it kept none
# (Run record: closure of the routed base, section 3).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
