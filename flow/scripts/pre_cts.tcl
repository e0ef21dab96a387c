# =============================================================================
# pre_cts.tcl : tie spacing, reserved flops returned, core clock tree
# =============================================================================

set script_dir [file dirname [info script]]

source [file join $script_dir tie_padding.tcl]

set ::tree_reserve_action release
source [file join $script_dir tree_reserve.tcl]

source [file join $script_dir clock_trunk.tcl]

# -----------------------------------------------------------------------------
# Other clocks
# -----------------------------------------------------------------------------

# The builder runs only on the nets listed here. Listed, the core clock's
# port net would be buffered again, and a net behind a gate gets a tree
# only if it is listed, so every other clock's port net is listed alone.
set block [ord::get_db_block]
set builder_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_name $source] eq "core_clk"} continue
        lappend builder_nets [[[$block findBTerm [get_name $source]] getNet] getName]
    }
}
set builder_nets [lsort -unique $builder_nets]
if {![llength $builder_nets]} {
    error "pre_cts: no clock left for the builder"
}
# Without settings of its own the flow calls the builder with these.
set builder_args "-sink_clustering_enable -repair_clock_nets"
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
    set builder_args $::env(CTS_ARGS)
}
set ::env(CTS_ARGS) "$builder_args -clk_nets {$builder_nets}"
puts "pre_cts: the builder takes $builder_nets"
