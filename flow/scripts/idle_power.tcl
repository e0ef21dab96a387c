# =============================================================================
# idle_power.tcl : simulation netlist and windowed standard-cell power
# =============================================================================

foreach liberty $::env(IDLE_POWER_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(IDLE_POWER_DATABASE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Simulation netlist
# -----------------------------------------------------------------------------

# The SAIF reader takes no hierarchy divider inside a name, and Verilator
# records no name that begins with an underscore, so such instances and nets
# are renamed by their database id. The renaming is the same for the
# simulation netlist and for the power run, and stays in memory.
proc rename_for_activity {block} {
    set plain {^[A-Za-z][A-Za-z0-9_]*$}
    foreach inst [$block getInsts] {
        if {[regexp $plain [$inst getName]]} continue
        set name cell_[$inst getId]
        if {[$block findInst $name] ne "NULL" || ![$inst rename $name]} {
            error "cannot rename instance [$inst getName] to $name"
        }
    }
    foreach net [$block getNets] {
        if {[regexp $plain [$net getName]] || [llength [$net getBTerms]]} continue
        set name net_[$net getId]
        if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
            error "cannot rename net [$net getName] to $name"
        }
    }
}

if {[info exists ::env(IDLE_POWER_NETLIST)]} {
    rename_for_activity $block

    # Taps and fillers have no signal pin and no simulation model.
    set physical_only {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set signal_pins 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only $master
        }
    }
    write_verilog -remove_cells $physical_only $::env(IDLE_POWER_NETLIST)
    puts "netlist written, without [join $physical_only {, }]"
    exit
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(IDLE_POWER_SDC)

# Parasitics are read before the renaming below, because the SPEF names the
# nets as the database does.
if {$::env(IDLE_POWER_SPEF) ne ""} {
    read_spef $::env(IDLE_POWER_SPEF)
    puts "parasitics: read from $::env(IDLE_POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
rename_for_activity $block

# Loaded nets without parasitics. Drivers of unloaded outputs are listed too
# and do not count.
proc loaded {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set loaded_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr loaded_nets [loaded $net]
    }
}

set listing $::env(IDLE_POWER_REPORT).parasitics.txt
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set missing 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "Found *" $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
        error "unread line in $listing: $line"
    }
    set divider [string last / $name]
    if {$divider < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$divider - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$divider + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        error "driver $name of $listing is not in the database"
    }
    incr missing [loaded [$term getNet]]
}
close $handle
puts "parasitics missing on $missing of $loaded_nets loaded nets"

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_saif -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_ACTIVITY)

# Activity is carried forward from starting points and across registers, but
# never through a macro's read arcs, so the recorded activity of the SRAM
# read data would be dropped. The macros' outputs are cut from their nets,
# which makes the read data loads starting points. The macros' own power is
# not counted.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
}

# Origin of each pin's activity
set origins [dict create]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
dict for {origin count} $origins {
    puts "activity $origin $count"
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

puts "macros: [llength $macros]"
report_power -digits 6 -format json > $::env(IDLE_POWER_REPORT).design.json
report_power -digits 6 -instances [get_cells $macros] -format json > $::env(IDLE_POWER_REPORT).macros.json
report_power
