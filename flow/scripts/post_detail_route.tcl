# =============================================================================
# post_detail_route.tcl : keep the detailed route, then repair antennas
# =============================================================================

# The flow's own antenna loop runs before its post-route hook and the stage
# writes no database until the loop ends, so a route with no markers is lost
# if the reroute after diode insertion is stopped. This hook replaces that
# loop (SKIP_ANTENNA_REPAIR_POST_DRT = 1): it first writes the detailed
# route as 5_2_route_drt.odb, then inserts diodes and routes again until no
# antenna violation is left or MAX_REPAIR_ANTENNAS_ITER_DRT rounds are spent.
# The stage then checks antennas and routing as before. The Makefile passes
# ROUTE_DRT_KEY, a hash of the inputs of global and detailed routing, which is
# written beside the database once it is complete; resume_route.tcl takes a
# stopped stage on from that database with the same antenna rounds.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
set key [open $::env(RESULTS_DIR)/5_2_route_drt.key w]
puts $key $::env(ROUTE_DRT_KEY)
close $key

# The ratio margin leaves room for the detours of the reroute, so that a
# second round is seldom needed.
set margin 10
set rounds 0
set limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
while { $rounds < $limit && [check_antennas] } {
  incr rounds
  puts "antenna round $rounds of $limit"
  if { ![repair_antennas -ratio_margin $margin] } {
    # Violations are left but no diode could be inserted
    break
  }
  detailed_route {*}$::all_args
}
puts "antenna rounds: $rounds"
