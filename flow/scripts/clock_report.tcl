# =============================================================================
# clock_report.tcl : clock insertion delay and skew, one corner
# =============================================================================

# Run as: CLOCK_DATABASE=... CLOCK_CORNER=slow|fast|typical CLOCK_MODE=func|shift
# CLOCK_VIEWS=... CLOCK_REPORT=... [CLOCK_SPEF=...] openroad -no_splash -exit clock_report.tcl
# One corner per session, since a session with several corners mixes their
# latencies.

# Arguments
foreach name {CLOCK_DATABASE CLOCK_CORNER CLOCK_MODE CLOCK_VIEWS CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_report: $name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
if {$mode ni {func shift}} {
    error "clock_report: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------

read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set views $::env(CLOCK_VIEWS)

# Macro masters in the design
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
set macros [lsort -unique $macros]

# The run-time SRAM copies stand in at the slow and fast corners. The
# typical corner takes the kit's own view, which is typical.
switch $corner {
    slow {
        set libraries [list $cell_library/sky130_fd_sc_hd__ss_100C_1v60.lib]
        foreach macro $macros { lappend libraries $views/${macro}_TT_1p8V_25C_slow.lib }
    }
    fast {
        set libraries [list $cell_library/sky130_fd_sc_hd__ff_n40C_1v95.lib]
        foreach macro $macros { lappend libraries $views/${macro}_TT_1p8V_25C_fast.lib }
    }
    typical {
        set libraries [list $cell_library/sky130_fd_sc_hd__tt_025C_1v80.lib]
        foreach macro $macros { lappend libraries $sram_library/${macro}_TT_1p8V_25C.lib }
    }
    default {
        error "clock_report: unknown corner $corner"
    }
}
foreach library $libraries {
    if {![file exists $library]} {
        error "clock_report: no library $library"
    }
    read_liberty $library
}
foreach macro $macros {
    if {![llength [get_lib_cells -quiet */$macro]]} {
        error "clock_report: no timing view of $macro"
    }
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        error "clock_report: no SPEF $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. sdc echo_synth_$mode.sdc]
set_propagated_clock [all_clocks]

# Insertion delay is the tree's own delay, which the top balances against,
# so the OCV derates of the constraints are taken off.
unset_timing_derate

set problems {}

# A clock net left out of the parasitics would time as bare pins, so every
# driver in the clock network must be annotated.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    } else {
        lappend problems "parasitics: unparsed line '$line'"
    }
}
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend drivers [$bterm getName]
    }
    foreach driver $drivers {
        if {[dict exists $unannotated $driver]} {
            lappend problems "parasitics: clock net [$net getName] driven by $driver has none"
        }
    }
}
if {![llength $clock_nets]} {
    lappend problems "parasitics: no clock net found"
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Register clock pins by clock
set clock_pins {}
set clock_names {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend clock_names $clock_name
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_pins $clock_name [get_full_name $pin] $pin
    }
}

# A placed database without a tree would pass on wire delay alone, so no
# register may hang on the clock port's own net.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $clock_pins $clock_name $name]} {
                incr direct
            }
        }
        if {$direct} {
            lappend problems "$clock_name: $direct register clock pins on the port net [get_name $source], no clock tree"
        }
    }
}

# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}

# Data inputs, leaving out the ports that this mode holds constant
set data_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [[sta::top_instance] find_pin $name]] in {0 1}} continue
    lappend data_inputs $port
}

# Port registers: the first registers behind a data input (asynchronous set
# and reset pins aside) and the last ones in front of an output.
set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[dict exists $async_pins [get_full_name $pin]]} continue
    dict set port_registers [get_full_name [sta::Pin_instance $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    dict set port_registers [get_full_name [sta::Pin_instance $pin]] 1
}

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------

# Latency of the clock's rising edge from the port to the pin, in seconds.
# Each path is checked for its start, since a register clock pin also
# carries the falling edge.
proc rising_latency {pin port} {
    set latency ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                set start [$path start_path]
                if {[get_full_name [$start pin]] ne $port || [$start edge] ne "^"} continue
                set delay [expr {[$path arrival] - [$start arrival]}]
                if {$latency eq "" || $delay > $latency} {
                    set latency $delay
                }
            }
            $paths finish
        }
    }
    return $latency
}

proc summary {latencies} {
    set pins [lsort -real -stride 2 -index 1 $latencies]
    set total 0.0
    foreach {pin latency} $pins {
        set total [expr {$total + $latency}]
    }
    set count [expr {[llength $pins] / 2}]
    return [dict create count $count \
                minimum [lindex $pins 1] minimum_pin [lindex $pins 0] \
                mean [expr {$total / $count}] \
                maximum [lindex $pins end] maximum_pin [lindex $pins end-1]]
}

# The path iterators read arrivals that only a full search fills in.
sta::find_timing_cmd 1

set results {}
foreach clock [lsort $clock_names] {
    if {![dict exists $clock_pins $clock]} {
        lappend problems "$clock: reaches no register"
        continue
    }
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set every {}
    set ports {}
    dict for {name pin} [dict get $clock_pins $clock] {
        set latency [rising_latency $pin $port]
        if {$latency eq ""} {
            lappend problems "$clock: no rising edge from $port at $name"
            continue
        }
        lappend every $name [expr {$latency * 1e9}]
        if {[dict exists $port_registers [get_full_name [sta::Pin_instance $pin]]]} {
            lappend ports $name [expr {$latency * 1e9}]
        }
    }
    foreach {group latencies} [list all $every port $ports] {
        if {![llength $latencies]} {
            lappend problems "$clock: no $group registers to measure"
            continue
        }
        dict set results $clock $group [summary $latencies]
    }
}

# -----------------------------------------------------------------------------
# Limit
# -----------------------------------------------------------------------------

# Specification limit at the slow corner, clock gates included
set insertion_limit 3.5
set verdict "not checked at the $corner corner"
if {$corner eq "slow"} {
    if {[dict exists $results core_clk all]} {
        set worst [dict get $results core_clk all maximum]
        if {$worst > $insertion_limit} {
            lappend problems [format "core_clk: insertion delay %.3f ns at %s, over %.1f ns" \
                                  $worst [dict get $results core_clk all maximum_pin] $insertion_limit]
        }
        set verdict [format "%.3f ns, at most %.1f ns" $worst $insertion_limit]
    } else {
        lappend problems "core_clk: no insertion delay to hold to the limit"
    }
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# The latest register behind one clock gate and the latest behind two, cell
# by cell from the port, against the budget at ss of the specification's
# clock structure. The first cell is the root, cells ahead of the first
# gate are the trunk, the last cell is the leaf, cells between the first
# gate and the leaf (or the second gate) are the gated branch, and cells
# from the second gate to the leaf count to that gate.
set stage_titles {
    root   "Pin and root buffer"
    trunk  "Trunk"
    gate   "Unit or coarse gate"
    branch "Gated branch"
    inner  "Per-target gate"
    leaf   "Leaf"
}
set stage_budgets {
    1 {root 0.50 trunk 1.20 gate 0.45 branch 0.80 leaf 0.35}
    2 {root 0.50 trunk 1.20 gate 0.45 branch 0.41 inner 0.33 leaf 0.35}
}

proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

# Output pins of the cells from the port to a clock pin, nearest the port
# first. A gate is followed through its clock pin, a buffer through its one
# signal input.
proc clock_cells {iterm} {
    set cells {}
    while {[$iterm getNet] ne "NULL" && [set driver [clock_driver $iterm]] ne ""} {
        set cells [linsert $cells 0 $driver]
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
            if {[llength $inputs] != 1} {
                error "clock_report: [$inst getName] on a clock path has [llength $inputs] inputs"
            }
            set iterm [lindex $inputs 0]
        }
    }
    return $cells
}

proc is_gate {iterm} {
    return [expr {[[$iterm getInst] findITerm GCLK] ne "NULL"}]
}

set stage_lines {}
if {$corner eq "slow" && [dict exists $clock_pins core_clk]} {
    set port [get_name [lindex [get_property [get_clocks core_clk] sources] 0]]
    set latest {}
    dict for {name pin} [dict get $clock_pins core_clk] {
        set latency [rising_latency $pin $port]
        if {$latency ne ""} {
            lappend latest [list $latency $pin]
        }
    }
    set found {}
    foreach entry [lsort -real -decreasing -index 0 $latest] {
        lassign $entry latency pin
        set cells [clock_cells [sta::sta_to_db_pin $pin]]
        set gates [llength [lmap cell $cells {expr {[is_gate $cell] ? $cell : [continue]}}]]
        if {$gates in {1 2} && ![dict exists $found $gates]} {
            dict set found $gates [list $latency $pin $cells]
        }
        if {[dict size $found] == 2} break
    }
    foreach gates {1 2} {
        if {![dict exists $found $gates]} {
            lappend stage_lines "" "core_clk: no register behind $gates clock gate[expr {$gates > 1 ? "s" : ""}]"
            continue
        }
        lassign [dict get $found $gates] latency pin cells
        set rows {}
        set seen 0
        set last [expr {[llength $cells] - 1}]
        for {set i 0} {$i <= $last} {incr i} {
            set cell [lindex $cells $i]
            if {[is_gate $cell]} {
                incr seen
                set row [expr {$seen == 1 ? "gate" : "inner"}]
            } elseif {$i == $last} {
                set row leaf
            } elseif {$seen == 0} {
                set row [expr {$i == 0 ? "root" : "trunk"}]
            } else {
                set row [expr {$seen == 1 ? "branch" : "inner"}]
            }
            set at [rising_latency [sta::find_pin "[[$cell getInst] getName]/[[$cell getMTerm] getName]"] $port]
            dict set rows $row [list [expr {$at * 1e9}] [expr {[dict exists $rows $row] ? [lindex [dict get $rows $row] 1] + 1 : 1}]]
        }
        lappend stage_lines ""
        lappend stage_lines [format "core_clk latest register behind %d gate%s: %s at %.3f ns" \
                                 $gates [expr {$gates > 1 ? "s" : ""}] [get_full_name $pin] [expr {$latency * 1e9}]]
        lappend stage_lines [format "  %-22s %6s %12s %12s" stage cells "measured ns" "budget ns"]
        set previous 0.0
        set total_budget 0.0
        foreach {row title} $stage_titles {
            set budget [expr {[dict exists $stage_budgets $gates $row] ? [format %.2f [dict get $stage_budgets $gates $row]] : ""}]
            if {![dict exists $rows $row] && $budget eq ""} continue
            set measured ""
            set count 0
            if {[dict exists $rows $row]} {
                lassign [dict get $rows $row] at count
                set measured [format %.3f [expr {$at - $previous}]]
                set previous $at
            }
            if {$row eq "leaf"} {
                set measured [format %.3f [expr {$latency * 1e9 - $previous + ($measured eq "" ? 0.0 : $measured)}]]
            }
            if {$budget ne ""} {
                set total_budget [expr {$total_budget + $budget}]
            }
            lappend stage_lines [format "  %-22s %6d %12s %12s" $title $count $measured $budget]
        }
        lappend stage_lines [format "  %-22s %6s %12.3f %12.2f" Total "" [expr {$latency * 1e9}] $total_budget]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Inputs
set lines {}
lappend lines [format "%-14s%s" "database" $::env(CLOCK_DATABASE)]
lappend lines [format "%-14s%s" "mode" $mode]
lappend lines [format "%-14s%s" "corner" $corner]
foreach library $libraries {
    lappend lines [format "%-14s%s" "liberty" $library]
}
lappend lines [format "%-14s%s" "parasitics" $parasitics]
lappend lines [format "%-14s%s" "delays" "rising edge, port to register clock pin, without OCV derate"]

# Figures by clock
lappend lines ""
lappend lines [format "%-10s %-9s %6s %9s %9s %9s %9s" clock registers pins "min ns" "mean ns" "max ns" "skew ns"]
dict for {clock groups} $results {
    dict for {group figures} $groups {
        dict with figures {
            lappend lines [format "%-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f" \
                               $clock $group $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
        }
    }
}

# Extreme pins
lappend lines ""
lappend lines [format "%-10s %-9s %-7s %9s  %s" clock registers extreme ns pin]
dict for {clock groups} $results {
    dict for {group figures} $groups {
        dict with figures {
            lappend lines [format "%-10s %-9s %-7s %9.3f  %s" $clock $group min $minimum $minimum_pin]
            lappend lines [format "%-10s %-9s %-7s %9.3f  %s" $clock $group max $maximum $maximum_pin]
        }
    }
}

# Stages
lappend lines {*}$stage_lines

# Verdict
lappend lines ""
lappend lines [format "%-26s%s" "core_clk insertion limit" $verdict]
foreach problem $problems {
    lappend lines "FAIL  $problem"
}
lappend lines [expr {[llength $problems] ? "clock_report: FAIL" : "clock_report: PASS"}]

file mkdir [file dirname $::env(CLOCK_REPORT)]
set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {[llength $problems]} {
    exit 1
}
