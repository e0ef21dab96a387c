# =============================================================================
# post_global_route.tcl : antenna repair with margin before routing
# =============================================================================

# The SRAM pins carry only the gate area that their run-time LEF adds, and
# long nets into them came out over the rule after detailed routing, so a
# second repair keeps 30% margin on every ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
