# =============================================================================
# resume_route.tcl : the route stage from its saved detailed route
# =============================================================================

# The detailed route of a stage that was stopped during its antenna rounds is
# kept as 5_2_route_drt.odb by post_detail_route.tcl. This script takes the
# stage on from there: the antenna rounds, the flow's checks after its
# post-route hook, and 5_2_route.odb, as the flow's detail_route.tcl does
# after its detailed_route. The Makefile runs it only where the key written
# beside that database matches the inputs of global and detailed routing.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# The detailed router's arguments, built as in the flow's detail_route.tcl,
# so that the antenna rounds reroute as the stage would have.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

set ::resume_route 1
source $::env(POST_DETAIL_ROUTE_TCL)

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
