# =============================================================================
# target_groups.tcl : each target's state flops placed together
# =============================================================================

# A per-target gate of the target state drives a single leaf of the clock
# tree only if its flops stand within about 100 um, where placement would
# otherwise spread them along the bit slices of the read multiplexers. The
# frequency and phase flops of each target, with both gates, go to global
# placement as one cluster. The placer holds clusters in memory only, so
# this runs in the session that places.
set block [ord::get_db_block]

# Per-target gates, found by name as in clock_trunk.tcl
set target_gate_pattern {*target\[*\].u_*_gate/*}

set groups {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $target_gate_pattern $name]} continue
    if {[$inst findITerm GCLK] eq "NULL"} continue
    regexp {^(.*target\[[0-9]+\])} $name -> target
    dict lappend groups $target $inst
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            dict lappend groups $target [$iterm getInst]
        }
    }
}
if {![dict size $groups]} {
    error "target_groups: no per-target gates match $target_gate_pattern"
}

set members 0
dict for {target insts} $groups {
    gpl::placement_cluster_cmd $insts
    incr members [llength $insts]
}
puts "target_groups: [dict size $groups] targets in clusters, $members instances"
