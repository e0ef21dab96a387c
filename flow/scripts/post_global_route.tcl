# =============================================================================
# post_global_route.tcl : repair, second route and antennas
# =============================================================================

# Repair on the global route's parasitics, then route the whole design
# again, which must end with no overflow.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt

# Antennas
# The SRAM inputs carry antenna gate areas only in the run-time LEF copies.
# The margin leaves room for the detours of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
