# =============================================================================
# post_global_route.tcl : repair, second route and antennas
# =============================================================================

# Electrical repair on the placement estimate, then a whole route. On the
# global route's parasitics the repair lays its buffers along each route,
# and the first route sends about 130 nets round the macros at the south
# channel's mouth: on run base4 three SRAM read nets became chains of 22
# to 33 repeaters over 1.9 to 3.2 mm (Run record: closure of the routed
# base, section 9).
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# Timing repair in rounds of 100 iterations, each followed by a global route
# of the whole design. The repair reroutes its changes incrementally, and
# in one session that route stopped with GRT-0232 after 230 iterations on
# run base3, though a whole route of the same design then had no overflow
# (Run record: closure of the routed base, section 8).
for {set round 1} {$round <= 4} {incr round} {
    repair_timing_helper -max_iterations 100
    detailed_placement
    check_placement -verbose
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
    estimate_parasitics -global_routing
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    puts [format "post_global_route: round %d, setup %.3f ns, hold %.3f ns" $round \
              [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    if {$setup * 1e9 >= $::env(SETUP_SLACK_MARGIN) && $hold * 1e9 >= 0.0} break
}

# Antennas
# The SRAM inputs carry antenna gate areas only in the run-time LEF copies.
# The margin leaves room for the detours of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Electrical repair with the diodes in place, on the global route's
# parasitics. The repair above runs on the placement estimate, which does
# not see the routes' detours round the macros, and before the diodes: on
# run base7b 554 of the 671 pins over the slew limit at ss after
# extraction were diode pins on long nets, and ten SRAM outputs drove up to
# 111 fF against their 27.56 fF limit (Run record: closure of the routed
# base, section 15), which the post-route ECO stage then had to repair at
# the cost of a detailed route of 800 nets and more. Repaired with the
# global route's parasitics as the timer's source, the repair stopped with
# EST-0104 (inconsistent parasitics state) in the flow and with GRT-0029 on
# a buffer that it had inserted in a trial; on the placement estimate alone
# it left 791 slew and 21 capacitance misses on the global route's
# parasitics (run base7c's first route stage). So the global route's
# parasitics are written as SPEF and read over the placement estimate, as
# the post-route ECO stage reads the extraction: the nets that the repair
# changes take the estimate, every other net keeps its route's parasitics.
# In a trial session on base7c's tree-stage database this took the misses
# on the global route's parasitics from 946 to 48. The nets that the repair
# splits are routed again and their antennas repaired once more.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set grt_spef [file join $::env(RESULTS_DIR) 5_1_grt_estimate.spef]
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}
puts "post_global_route: electrical repair after the antenna repair"
repair_design_helper
detailed_placement
check_placement -verbose
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_after_antennas.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "post_global_route: after the antenna repair, setup %.3f ns, hold %.3f ns" \
          [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
