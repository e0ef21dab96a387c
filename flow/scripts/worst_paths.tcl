# =============================================================================
# worst_paths.tcl : worst path of each group at one corner
# =============================================================================

# Run as: PATHS_CORNER=slow|fast PATHS_DATABASE=... PATHS_SDC=... PATHS_VIEWS=...
#   openroad -no_splash -exit worst_paths.tcl
# Setup is reported at the slow corner and hold at the fast one, with one
# corner loaded, and parasitics estimated from placement.

set corner $::env(PATHS_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {$corner eq "slow"} {
    read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
    set kind max
} else {
    read_liberty $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
    set kind min
}
foreach lib [glob $::env(PATHS_VIEWS)/*_${corner}.lib] {
    read_liberty $lib
}
read_db $::env(PATHS_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay $kind -digits 3 -fields {slew cap}
report_worst_slack -$kind -digits 3
report_tns -digits 3
