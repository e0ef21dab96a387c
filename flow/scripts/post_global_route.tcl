# =============================================================================
# post_global_route.tcl : repair on the global route, then route again
# =============================================================================

# The stage's own repair reroutes what it changed incrementally, and against
# the overflow that the first route keeps that reroute never ended
# (base-route-3). The repair runs here on the global route's parasitics
# instead, and the whole design is then routed again from the start.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
