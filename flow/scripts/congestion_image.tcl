# =============================================================================
# congestion_image.tcl : global-route congestion picture of a database
# =============================================================================

# Run as: IMAGE_DATABASE=... IMAGE_FILE=... QT_QPA_PLATFORM=offscreen
#   openroad -no_splash -exit congestion_image.tcl
# The database is routed globally again with the flow's settings, since
# the heat map reads the router's own usage.

set script_dir [file dirname [info script]]

read_db $::env(IMAGE_DATABASE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join $script_dir route_layers.tcl]
source [file join $script_dir pre_global_route.tcl]
pin_access
global_route -congestion_iterations 30 -critical_nets_percentage 0

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_FILE)
} false
