# =============================================================================
# handoff_views.tcl : hand-off views of a routed database
# =============================================================================

# Run as: HANDOFF_JOB=layout|corner|mode HANDOFF_DATABASE=... HANDOFF_OUT=...
# HANDOFF_VIEWS=... [HANDOFF_CORNER=... HANDOFF_RULES=... HANDOFF_SDC=...
# HANDOFF_MODE=... HANDOFF_SPEF=...] openroad -no_splash -exit handoff_views.tcl
# One corner per session, since a timing model written with several corners
# loaded takes the slow corner's clock-to-output at the fast one.

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_views: $name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file exists $path]} {
        error "handoff_views: no file $path"
    }
    return $path
}

set job [required HANDOFF_JOB]
set out [required HANDOFF_OUT]
set views [required HANDOFF_VIEWS]
if {$job ni {layout corner mode}} {
    error "handoff_views: unknown job $job"
}

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------

read_db [existing [required HANDOFF_DATABASE]]
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
set macros [lsort -unique $macros]

# The netlists need a timing view only to tell physical-only cells, and
# the mode constraints are resolved at the sign-off corner.
switch $job {
    layout { set corner tt_025C_1v80 }
    corner { set corner [required HANDOFF_CORNER] }
    mode   { set corner ss_100C_1v60 }
}
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    error "handoff_views: unknown corner $corner"
}

# The SRAMs have a typical view only. The run-time copies without the
# 0.04 ns pin limit stand in for the models at ss and ff. Elsewhere the
# kit's own view serves, so that the written constraints name a library
# that the parent has too.
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sram_views {}
foreach macro $macros {
    switch $job,$corner {
        corner,ss_100C_1v60 { lappend sram_views $views/${macro}_TT_1p8V_25C_slow.lib }
        corner,ff_n40C_1v95 { lappend sram_views $views/${macro}_TT_1p8V_25C_fast.lib }
        default             { lappend sram_views $sram_library/${macro}_TT_1p8V_25C.lib }
    }
}
foreach library [concat $cell_library/sky130_fd_sc_hd__$corner.lib $sram_views] {
    read_liberty [existing $library]
}
foreach macro $macros {
    if {![llength [get_lib_cells -quiet */$macro]]} {
        error "handoff_views: no timing view of $macro"
    }
}

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

if {$job eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/echo_synth.lef

    # Fill, taps and other cells without a timing view or a signal pin are
    # left out of the logical netlist and kept in the one with supplies.
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical_only {}
    dict for {name master} $masters {
        if {[$master isBlock] || [llength [get_lib_cells -quiet */$name]]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                error "handoff_views: $name has signal pins but no timing view"
            }
        }
        lappend physical_only $name
    }
    write_verilog -remove_cells $physical_only $out/echo_synth.v
    write_verilog -include_pwr_gnd $out/echo_synth.pg.v
    puts "handoff_views: abstract and netlists written, [llength $physical_only] physical-only masters left out of echo_synth.v"
    exit
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$job eq "corner"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [existing [required HANDOFF_RULES]]
    set spef $out/echo_synth_$corner.spef
    write_spef $spef
    file delete echo_synth.totCap
} else {
    set spef [existing [required HANDOFF_SPEF]]
}
read_spef $spef

# Every driver with a load must carry parasitics. The unused SRAM read
# ports and tie outputs drive nothing and have none.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "handoff_views: no annotation summary in '$annotation'"
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        error "handoff_views: unparsed annotation line '$line'"
    }
    incr listed
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded $name
    }
}
if {$listed < $unannotated} {
    error "handoff_views: $unannotated unannotated drivers reported, $listed listed"
}
if {[llength $loaded]} {
    error "handoff_views: [llength $loaded] loaded drivers without parasitics in $spef, such as [lrange $loaded 0 2]"
}
puts "handoff_views: $unannotated unannotated drivers, none with a load"

# -----------------------------------------------------------------------------
# Constraints and timing model
# -----------------------------------------------------------------------------

set ::clock_tree_built 1

# Mode constraints as the routed layout reads them, port budgets resolved
# against its own mean clock arrival.
if {$job eq "mode"} {
    set mode [required HANDOFF_MODE]
    read_sdc [existing [required HANDOFF_SDC]]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/echo_synth_$mode.sdc
    puts "handoff_views: constraints of mode $mode written"
    exit
}

# write_timing_model counts a port's driving cell into every arc, which
# the parent then counts again, so the model reads the functional
# constraints without set_driving_cell. They are written out beside the
# logs as the record of what the model was built from.
rename ::set_driving_cell ::handoff_set_driving_cell
set ::dropped_driving_cells 0
proc ::set_driving_cell {args} {
    incr ::dropped_driving_cells
}
read_sdc [existing [required HANDOFF_SDC]]
set_propagated_clock [all_clocks]

set model_sdc $out/logs/model_$corner.sdc
write_sdc -no_timestamp $model_sdc
set handle [open $model_sdc]
set written [read $handle]
close $handle
if {[string first set_driving_cell $written] >= 0} {
    error "handoff_views: $model_sdc still sets a driving cell"
}

write_timing_model -library_name echo_synth_$corner -cell_name echo_synth $out/echo_synth_$corner.lib
puts "handoff_views: $corner model and parasitics written, $::dropped_driving_cells set_driving_cell left out"
