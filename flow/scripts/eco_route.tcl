# =============================================================================
# eco_route.tcl : repair on extracted parasitics, reroute changed nets
# =============================================================================

# Run as: ECO_PHASE=timing|repair|guides|route ECO_INPUT=... ECO_SDC=...
# ECO_VIEWS=... ECO_REPORTS=... ECO_THREADS=... openroad -no_splash -exit eco_route.tcl
# The repair phase also takes ECO_OUTPUT, ECO_SPEF_slow and ECO_SPEF_fast,
# and optionally ECO_EDIT_TCL, sourced ahead of the repair, and ECO_REPAIR
# (full unless set, or edit: see the repair below). The guides
# phase takes ECO_GUIDES, which the route phase reads when it is set, and
# optionally ECO_GUIDES_TCL, sourced ahead of its global route. The
# route phase takes ECO_OUTPUT, ECO_REROUTE and ECO_CHECKPOINT, and
# optionally ECO_RESUME_ROUND, and ends with status 3 when it must be run
# again (see there).
#
# Extraction rewrites every routed wire of the session's database in an
# order that the detailed router of this OpenROAD misreads: a turn into a
# point that carries a wire extension becomes one diagonal segment, and
# detailed_route stops with DRT-1010 (Run record: post-route ECO stage).
# The parasitics are therefore extracted in a timing session of their own,
# and the repair session only reads them.

foreach name {ECO_PHASE ECO_INPUT ECO_SDC ECO_VIEWS ECO_REPORTS ECO_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route: $name is not set"
    }
}
set phase $::env(ECO_PHASE)
if {$phase ni {timing repair guides route}} {
    error "eco_route: unknown phase $phase"
}
set reports $::env(ECO_REPORTS)
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

# -----------------------------------------------------------------------------
# Corners and design
# -----------------------------------------------------------------------------

set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_library/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_library/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    set views [glob -nocomplain $::env(ECO_VIEWS)/*_$corner.lib]
    if {[llength $views] != 2} {
        error "eco_route: [llength $views] SRAM views for the $corner corner in $::env(ECO_VIEWS), expected 2"
    }
    foreach view $views {
        read_liberty -corner $corner $view
    }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Port budgets count from the tree's mean arrival, which the SDC measures
# when it is read, so it is read once the parasitics are in.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Guides phase: a global route of every net from scratch
# -----------------------------------------------------------------------------

# The repair session's global route counts the kept wires as full usage,
# so changed nets in dense regions took guides up to a millimetre longer
# than their old routes, and the early routed look lost 6 ns of setup after
# the ECO (Run record: closure of the routed base, section 6). Here every
# signal wire is taken off and the whole design is routed globally as the
# flow's route stage does, with its layer reserves and no overflow
# allowed; the route phase gives the changed nets these guides, and the
# detailed router makes room for them among the kept wires.
if {$phase eq "guides"} {
    if {![info exists ::env(ECO_GUIDES)] || $::env(ECO_GUIDES) eq ""} {
        error "eco_route: ECO_GUIDES is not set"
    }
    source [file join [file dirname [info script]] route_layers.tcl]
    source [file join [file dirname [info script]] pre_global_route.tcl]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # An edit may give the global router the capacity of a channel that its
    # own wires fill (ECO_GUIDES_TCL, sourced after the layer reserves).
    if {[info exists ::env(ECO_GUIDES_TCL)] && $::env(ECO_GUIDES_TCL) ne ""} {
        source $::env(ECO_GUIDES_TCL)
    }
    # As many congestion rounds as the route stage's (GLOBAL_ROUTE_ARGS in
    # the flow's configuration): on base5, with its 6,104 antenna diodes, 30
    # rounds left 37 regions at one track over and stopped with GRT-0116.
    set_thread_count 1
    global_route -congestion_iterations 100 -congestion_report_file [file join $reports guides_congestion.rpt]
    write_guides $::env(ECO_GUIDES)
    exit
}

# -----------------------------------------------------------------------------
# Route phase: detailed routing and fill
# -----------------------------------------------------------------------------

# An untouched pin whose access points all lie outside the router worker
# that holds it stops detailed_route with DRT-1231. The pin's net is listed
# in ECO_REROUTE, its wire is taken off and it is routed again along its
# guides. That route starts in a new session: a second detailed_route after
# a stopped one in the same session keeps shapes of the stopped one, whose
# markers never clear (Run record: post-route ECO stage).
if {$phase eq "route"} {
    foreach name {ECO_OUTPUT ECO_REROUTE ECO_CHECKPOINT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "eco_route: $name is not set"
        }
    }

    # Checkpoints. The database is written as ECO_CHECKPOINT.N.odb after the
    # first detailed route (N = 0) and after each antenna round's (N = the
    # round), so that a session that ends during a later detailed route
    # loses only that route. With ECO_RESUME_ROUND set, ECO_INPUT is the
    # checkpoint of that round and routing goes on from it.
    set resume [expr {[info exists ::env(ECO_RESUME_ROUND)] && $::env(ECO_RESUME_ROUND) ne ""}]
    proc write_checkpoint {round} {
        set path $::env(ECO_CHECKPOINT).$round.odb
        write_db $path.part
        file rename -force $path.part $path
        puts "eco_route: checkpoint $path"
        # A later stop with DRT-1231 lists its net for the session that
        # resumes from this checkpoint.
        set ::env(ECO_REROUTE) [file join $::env(ECO_REPORTS) reroute_nets.$round.txt]
    }

    set reroute {}
    if {[file exists $::env(ECO_REROUTE)]} {
        set file [open $::env(ECO_REROUTE)]
        set reroute [split [string trim [read $file]] "\n"]
        close $file
    }
    foreach name $reroute {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    source [file join [file dirname [info script]] route_layers.tcl]
    # The layer reserves and tie padding of the flow's global route, for the
    # incremental global routes of repair_markers
    source [file join [file dirname [info script]] pre_global_route.tcl]
    # Each detailed route ends after ECO_ROUTE_END_ITER rounds (30 unless
    # set). On base7b the first route held 8 markers after 28 rounds and
    # still 3 after 52, while its last rounds, on the stubborn tiles, took
    # from 15 to over 45 minutes each (Run record: closure of the routed
    # base, section 16). The cells under the markers left are then moved
    # and their nets routed again (repair_markers).
    set end_iter 30
    if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
        set end_iter $::env(ECO_ROUTE_END_ITER)
    }
    set route [list detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1 \
                   -droute_end_iter $end_iter]
    proc run_route {} {
        global route route_log block
        if {[catch {tee -variable route_log $route} message]} {
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
            if {![llength $pins]} {
                error "eco_route: detailed_route failed: $message"
            }
            set file [open $::env(ECO_REROUTE) a]
            foreach {line pin} $pins {
                set slash [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
                puts $file [$net getName]
                puts "eco_route: [$net getName] to be routed again for $pin"
            }
            close $file
            exit 3
        }
    }

    # Markers of the last detailed route, from its report: a list of the
    # marker count and the signal nets that the markers name.
    proc route_markers {} {
        global reports block
        set path [file join $reports route_drc.rpt]
        if {![file exists $path]} {
            error "eco_route: no marker report $path"
        }
        set file [open $path]
        set text [read $file]
        close $file
        set count [regexp -all {violation type:} $text]
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco_route: marker net $name is not in the design"
            }
            if {[$net isSpecial] || $name in $nets} continue
            lappend nets $name
        }
        if {$count > 0 && ![regexp -all {srcs:} $text]} {
            error "eco_route: $count markers without sources in $path"
        }
        return [list $count $nets]
    }

    # Movable standard cells under the markers of the last detailed route,
    # each marker grown by a micron.
    # A cell with a pin on a clock net: a register, a gate or a tree buffer.
    proc clock_cell {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
        }
        return 0
    }

    proc marker_cells {} {
        global reports block
        set file [open [file join $reports route_drc.rpt]]
        set text [read $file]
        close $file
        set dbu [$block getDbUnitsPerMicron]
        set boxes {}
        foreach {match x0 y0 x1 y1} [regexp -all -inline \
                {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            lappend boxes [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
                               [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
        }
        if {[llength $boxes] != [regexp -all {violation type:} $text]} {
            error "eco_route: a marker without a box in route_drc.rpt"
        }
        set cells {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ni {CORE CORE_ANTENNACELL}} continue
            # Registers, clock gates and the tree's cells keep their places:
            # the floorplan places some registers by script (the sample bus
            # register below the north gap), and the clock network compares
            # unchanged against the base. On base7b a pass moved
            # u_output_mixer/sample_i[14] into the gap (Run record: closure
            # of the routed base, section 17).
            if {[$master isSequential] || [clock_cell $inst]} continue
            set box [$inst getBBox]
            foreach marker $boxes {
                lassign $marker x0 y0 x1 y1
                if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                    lappend cells $inst
                    break
                }
            }
        }
        return $cells
    }

    # Markers that the router leaves stand where a cell's pins cannot be
    # reached among their neighbours': on base7b four of the five after 30
    # rounds lay on met1 among the cells at the north gap's foot, one of
    # them a short to the supply rail, and routing the markers' nets again
    # (the trunk's root net among them) took them to 17 and then 10 over
    # eleven rounds (Run record: closure of the routed base, section 17). So
    # the cells under the markers move: every other placed cell is locked,
    # the marker cells take two sites of padding on each side and are
    # legalised again, their nets lose their wires, the global route plans
    # those nets anew (incremental) and the detailed route routes them. Up
    # to two passes, while the count falls.
    proc repair_markers {} {
        global block
        lassign [route_markers] count nets
        puts "eco_route: $count markers after detailed routing"
        set passes 0
        for {set pass 1} {$pass <= 2 && $count > 0} {incr pass} {
            set cells [marker_cells]
            if {![llength $cells]} {
                puts "eco_route: no movable cell under the markers"
                break
            }
            global_route -start_incremental
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] ne "PLACED" || $inst in $cells} continue
                if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            set places {}
            foreach inst $cells {
                dict set places [$inst getName] [$inst getLocation]
            }
            set instances [lmap inst $cells {sta::find_instance [$inst getName]}]
            set_placement_padding -instances $instances -left 2 -right 2
            detailed_placement
            set_placement_padding -instances $instances -left 0 -right 0
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            set moved {}
            foreach inst $cells {
                if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
                    lappend moved "[$inst getName] [dict get $places [$inst getName]] -> [$inst getLocation]"
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                }
            }
            puts "eco_route: marker pass $pass moved [llength $moved] of [llength $cells] cells: [join $moved {; }]"
            global_route -end_incremental
            run_route
            set passes $pass
            set before $count
            lassign [route_markers] count nets
            puts "eco_route: $count markers after marker pass $pass"
            if {$count >= $before} break
        }
        return $passes
    }

    # A detailed route, its checkpoint, the marker passes and, when they
    # ran, the checkpoint again. A stop in the marker passes resumes from
    # the first checkpoint and starts the passes again from the report of
    # the last detailed route that ended.
    proc route_round {round} {
        run_route
        write_checkpoint $round
        if {[repair_markers]} {
            write_checkpoint $round
        }
    }

    if {$resume} {
        set rounds $::env(ECO_RESUME_ROUND)
        puts "eco_route: resumed after antenna round $rounds"
        if {[llength $reroute]} {
            route_round $rounds
        } elseif {[repair_markers]} {
            write_checkpoint $rounds
        }
    } else {
        # The trunk's nets, which carry the non-default rule clock_trunk, are
        # routed anew like changed nets. Kept, the detailed router took pieces
        # of their wires while it routed the changed nets among them and left
        # the root net in three pieces, with no marker and no DRT-0206 (Run
        # record: closure of the routed base, section 13).
        set trunk_nets {}
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
            lappend trunk_nets [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        if {![llength $trunk_nets]} {
            error "eco_route: no net with the non-default rule clock_trunk"
        }
        puts "eco_route: trunk nets routed anew: [join $trunk_nets { }]"

        # Guides of the changed nets and the trunk's nets from the guides phase
        if {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) ne ""} {
            set file [open [file rootname $::env(ECO_INPUT)].nets]
            set changed [split [string trim [read $file]] "\n"]
            close $file
            foreach name $trunk_nets {
                if {$name ni $changed} {
                    lappend changed $name
                }
            }
            set boxes {}
            set file [open $::env(ECO_GUIDES)]
            set name ""
            while {[gets $file line] >= 0} {
                set fields [split [string trim $line]]
                if {[llength $fields] == 1 && $line ni {( )}} {
                    set name [lindex $fields 0]
                } elseif {[llength $fields] == 5} {
                    dict lappend boxes $name $fields
                }
            }
            close $file
            set tech [ord::get_db_tech]
            set replaced 0
            foreach name $changed {
                if {$name eq ""} continue
                if {![dict exists $boxes $name]} {
                    error "eco_route: no fresh guide for the changed net $name"
                }
                set net [$block findNet $name]
                $net clearGuides
                foreach box [dict get $boxes $name] {
                    lassign $box x0 y0 x1 y1 layer
                    set layer [$tech findLayer $layer]
                    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
                }
                incr replaced
            }
            puts "eco_route: fresh guides for $replaced changed nets"
        }

        set rounds 0
        route_round 0
    }

    # Antennas
    # Rerouted nets break the antenna rules as routes of the flow do, so the
    # flow's repair after detailed routing is repeated here, before fill.
    while {$rounds < 5 && [check_antennas]} {
        incr rounds
        if {![repair_antennas -ratio_margin 10]} {
            break
        }
        route_round $rounds
    }
    puts "eco_route: antenna rounds $rounds"
    check_antennas -report_file [file join $reports antennas.rpt]

    # Fillers are named by their row and site, so that every gap that the
    # repair left alone gets back the fillers it had.
    filler_placement \
        [list sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8]
    global_connect
    check_placement -verbose

    write_db $::env(ECO_OUTPUT)
    exit
}

# -----------------------------------------------------------------------------
# Timing phase: extraction and slack
# -----------------------------------------------------------------------------

# The slow corner takes the kit's maximum RC rules and the fast corner its
# minimum ones. The platform's own rules hold a single nominal model.
set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Resistance of each cut layer, in ohms, from the kit's nominal LEF
proc kit_cut_resistance {} {
    set lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
    set layer ""
    set type ""
    set found {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $lef
    return $found
}

if {$phase eq "timing"} {
    set cuts [kit_cut_resistance]
    if {[dict size $cuts] != 5} {
        error "eco_route: [dict size $cuts] cut layers with a resistance in the kit's LEF, expected 5"
    }
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    set spef_prefix [file join $reports [file rootname [file tail $::env(ECO_INPUT)]]]
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $spef_prefix.$corner.spef
        read_spef -corner $corner $spef_prefix.$corner.spef
    }
    read_constraints

    # Slack table
    set table [open [file join $reports timing.rpt] w]
    puts $table [format "%-8s %12s %12s %12s %12s %10s %10s" \
                     corner setup_wns setup_tns hold_wns hold_tns setup_viol hold_viol]
    foreach corner {slow fast} {
        set counts {}
        foreach min_max {max min} {
            set paths [find_timing_paths -corner $corner -path_delay $min_max -slack_max 0.0 \
                           -group_path_count 100000 -endpoint_path_count 1]
            lappend counts [llength $paths]
        }
        puts $table [format "%-8s %12.3f %12.3f %12.3f %12.3f %10d %10d" $corner \
                         [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
                         [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] \
                         {*}$counts]
    }

    # Port interfaces whose budgets differ between the steppings
    puts $table ""
    puts $table [format "%-8s %-10s %12s %12s" corner interface setup_wns hold_wns]
    foreach corner {slow fast} {
        foreach {interface direction} {pulse -from sample -to} {
            set slacks {}
            foreach min_max {max min} {
                set ends [find_timing_paths -corner $corner -path_delay $min_max $direction [get_ports ${interface}_*]]
                lappend slacks [sta::time_sta_ui [[lindex $ends 0] slack]]
            }
            puts $table [format "%-8s %-10s %12.3f %12.3f" $corner $interface {*}$slacks]
        }
    }
    close $table
    puts [exec cat [file join $reports timing.rpt]]

    report_check_types -max_slew -max_capacitance -violators -format end > [file join $reports electrical.rpt]
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > [file join $reports setup.$corner.rpt]
        report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > [file join $reports hold.$corner.rpt]
    }
    exit
}

# -----------------------------------------------------------------------------
# Repair phase: parasitics
# -----------------------------------------------------------------------------

foreach name {ECO_OUTPUT ECO_SPEF_slow ECO_SPEF_fast} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route: $name is not set"
    }
}

source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use [list sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]

source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] pre_global_route.tcl]

remove_fillers

# A net's pins with their cells' masters, places and orientations, and its
# port shapes, so that a net whose pins changed or moved is found afterwards
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                               [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend entry [list [$bterm getName] [[$box getTechLayer] getName] \
                                       [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set pins_before   [net_pins $block]
set places_before [cell_places $block]
set wired_before  {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}

if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    source $::env(ECO_EDIT_TCL)
}

# Nets that the repair changes take the placement's estimate, and every
# other net keeps its extracted parasitics, which are read over it. The
# global route's estimate is of no use here: the repair could not build the
# tree of some nets from the global route and stopped (RSZ-0074 in
# repair_design, GRT-0703 in repair_timing), with the database's guides and
# with a new global route alike.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_slow)
read_spef -corner fast $::env(ECO_SPEF_fast)

# Nets that the edit changed take the estimate again, since their extracted
# parasitics name pins that they no longer have.
set pins_edited [net_pins $block]
dict for {name pins} $pins_edited {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name not found in the timer"
    }
    est::estimate_parasitic_net $net
}

read_constraints
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# SRAM data outputs over their capacitance limit. Neither the route stage's
# repair nor repair_design here buffers a macro's output at its pin: on run
# base7c_eco two SRAM outputs stayed at 132.1 and 85.7 fF against the
# views' 27.56 fF (Run record: closure of the routed base, section 20). A
# buffer is put at each such pin and drives the net's loads; the
# legalization below moves it off the macro's edge, and repair_design sizes
# it. Both nets then take the estimate, since the extraction names a pin
# that the old net no longer has.
proc capacitance_violators {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^max capacitance$} $line]
            || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line] || [regexp {^-+$} $line]} continue
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "eco_route: capacitance report line not understood: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
# ECO_REPAIR=edit keeps to the edit's own changes and the timing repair:
# no SRAM output buffer and no repair_design. That serves a second round on
# a base that this stage has repaired once. There repair_design finds again
# the nets that it could not mend the first time, since it buffers on
# Steiner estimates and their routes were detours (Run record: closure of
# the routed base, section 23); it resized and buffered them again and
# took a thousand nets back to the router.
set repair_mode full
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
    set repair_mode $::env(ECO_REPAIR)
}
if {$repair_mode ni {full edit}} {
    error "eco_route: unknown ECO_REPAIR $repair_mode"
}
set sram_outputs {}
foreach pin_name [expr {$repair_mode eq "full" ? [capacitance_violators] : {}}] {
    if {[regexp {/u_macro/dout[01]\[[0-9]+\]$} $pin_name]} {
        lappend sram_outputs $pin_name
    }
}
foreach pin_name $sram_outputs {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_route: SRAM output $pin_name not found in the database"
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "eco_route: SRAM output $pin_name has no pin shape"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name eco_sram_output \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
    puts "eco_route: buffer at $pin_name"
}
puts "eco_route: [llength $sram_outputs] SRAM outputs over their capacitance limit buffered at the pin"

# Clock sinks over the slew limit
if {$repair_mode eq "full"} {
    source [file join [file dirname [info script]] clock_repair.tcl]
}

# The changed nets are timed on placement estimates, which fall short of
# the extraction at the slow corner, so slew and capacitance keep a margin.
# The slew margin is 30%: with 20%, four pins of run base7c_eco ended up
# to 4.2% over the limit after the stage's reroute and antenna rounds,
# which come after the repair and add wire and diodes to its nets.
if {$repair_mode eq "full"} {
    repair_design -slew_margin 30 -cap_margin 20
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Only new and resized cells move: every other placed cell is locked for
# the legalizer and released after it. A fixed cell that repair widened
# (the output and far-port registers) cannot move, so the placed cells that
# it now overlaps stay free to make room for it.
set widened {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    if {[lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} continue
    lappend widened [$inst getBBox]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
    # Tie cells carry placement padding, which the legalizer keeps only
    # around cells that it may move: locked, they let new buffers abut
    # them (DPL-0011 on run base-2).
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    set box [$inst getBBox]
    set overlaps 0
    foreach fixed $widened {
        if {[$box xMin] < [$fixed xMax] && [$fixed xMin] < [$box xMax]
            && [$box yMin] < [$fixed yMax] && [$fixed yMin] < [$box yMax]} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Changed cells and nets
# -----------------------------------------------------------------------------

set places_after [cell_places $block]
set added   0
set resized 0
set moved   0
set removed 0
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        incr added
        continue
    }
    lassign [dict get $places_before $name] master location orient
    if {$master ne [lindex $place 0]} {
        incr resized
    }
    if {$location ne [lindex $place 1] || $orient ne [lindex $place 2]} {
        incr moved
    }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        incr removed
    }
}

# A net whose wire the edit took off keeps its pins but is routed again,
# so it takes a fresh guide like a changed net.
set pins_after [net_pins $block]
set rerouted 0
set new_nets 0
set unwired 0
set changed_nets {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name]} {
        incr new_nets
        lappend changed_nets $name
        continue
    }
    if {[dict get $pins_before $name] eq $pins} {
        if {[dict exists $wired_before $name] && [[$block findNet $name] getWire] eq "NULL"} {
            incr unwired
            lappend changed_nets $name
        }
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    lappend changed_nets $name
}
set file [open [file rootname $::env(ECO_OUTPUT)].nets w]
puts $file [join $changed_nets "\n"]
close $file

set counts [open [file join $reports changes.rpt] w]
puts $counts [format "%-28s %8d" "cells added" $added]
puts $counts [format "%-28s %8d" "cells resized" $resized]
puts $counts [format "%-28s %8d" "cells moved" $moved]
puts $counts [format "%-28s %8d" "cells removed" $removed]
puts $counts [format "%-28s %8d" "nets rerouted" $rerouted]
puts $counts [format "%-28s %8d" "nets new" $new_nets]
puts $counts [format "%-28s %8d" "nets unrouted by the edit" $unwired]
close $counts
puts [exec cat [file join $reports changes.rpt]]

# -----------------------------------------------------------------------------
# Global route of the changed nets
# -----------------------------------------------------------------------------

# A new global route gives the changed nets their guides. It stands in for
# an incremental route, whose start before the repair is what lets the
# repair reach the global route. Nets that keep their wires are not routed
# again by the detailed router.
# The global router's result varies from run to run on several threads, so
# it runs on one.
# The routed wires already hold the pin access for which
# pre_global_route.tcl keeps back part of met1 and met2, so that reserve is
# dropped here. Counted on top of the wires, it left dense regions nearly
# full, and changed nets there took guides a millimetre or more longer than
# their routes had been (Run record: closure of the routed base, section 6).
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_thread_count 1
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file join $reports congestion.rpt]
set_thread_count $::env(ECO_THREADS)

write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
