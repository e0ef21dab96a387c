# =============================================================================
# base8.tcl : second post-route ECO round on run base8_eco
# =============================================================================

# Sourced by eco_route.tcl (ECO_EDIT_TCL) in the repair phase of the stage
# eco2 (make eco2 VARIANT=base8), ahead of the parasitics, with
# ECO_REPAIR=edit. Each edit names the cell or net of run base8_eco that it
# mends; the flow repeats exactly at its pinned thread counts, so the names
# are those of every rebuild. An object that is missing or not as expected
# stops the session.
#
# What the edits mend was read on base8_eco's sign-off (clock slew at tt,
# slew at ss, on the sign-off extraction) and is described in the Run
# record: closure of the routed base, section 23. In short:
# - The clock leaf core_clk_leaf_377 (clkbuf_8) drives five read-data
#   registers of u_sincos_b and u_template_b over 459 um of wire (110 fF);
#   its sinks reach 196 ps at tt against the clock slew limit of 150 ps.
#   The leaf takes clkbuf_16 (127 ps at tt when swapped on base8_eco's
#   parasitics).
# - Five signal nets over the 1 ns slew limit at ss are routes that the
#   global router detoured round the crowded band over the south macros,
#   3 to 4.7 times their half-perimeter. repair_design buffers on Steiner
#   estimates and left them alone. Their drivers are made larger where the
#   library has a larger one, and the two NAND3 drivers, already the
#   largest, get a buffer at their output.

set block [ord::get_db_block]

proc edit_master {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no cell $name"
    }
    [$inst getMaster] getName
}

# A cell of the expected master takes another.
proc edit_resize {name from to} {
    set master [edit_master $name]
    if {$master ne "sky130_fd_sc_hd__$from"} {
        error "edit: $name is $master, expected sky130_fd_sc_hd__$from"
    }
    replace_cell [get_cells $name] sky130_fd_sc_hd__$to
    puts "edit: $name $from -> $to"
}

# The net driven by pin DRIVER gets a buffer at that pin, which drives
# all of the net's loads.
proc edit_buffer_at_driver {net_name driver cell} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "edit: no net $net_name"
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin $iterm
        }
    }
    if {$found ne [list $driver]} {
        error "edit: net $net_name is driven by {$found}, expected $driver"
    }
    lassign [$pin getAvgXY] ok x y
    if {!$ok} {
        error "edit: $driver has no pin shape"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net [get_nets $net_name] -buffer_name eco_slew \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "edit: $cell at $driver on $net_name"
}

# Clock: the leaf of the five registers over the clock slew limit
edit_resize core_clk_leaf_377 clkbuf_8 clkbuf_16

# Signal nets over the slew limit at ss, worst pin and its slew on
# base8_eco's sign-off extraction in the comment
edit_resize place10889 clkbuf_8 buf_16                      ;# net10888, 19 loads: 1.150 ns
edit_resize place14119 clkbuf_8 buf_16                      ;# net14118, u_sincos_b/u_macro/din0[26]: 1.005 ns
edit_resize u_template_b/place14196 buf_2 buf_8             ;# u_template_b/net14195: 1.031 ns
edit_buffer_at_driver u_target_state/_1986_ u_target_state/_5227_/Y buf_8   ;# 1.252 ns
edit_buffer_at_driver u_target_state/_2069_ u_target_state/_5311_/Y buf_8   ;# 1.135 ns
