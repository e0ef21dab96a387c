# =============================================================================
# tree_reserve.tcl : room for the small gated groups' clock buffers
# =============================================================================

# Sourced with ::tree_reserve_action set to reserve before global placement
# and to release before the tree is built.
#
# The 64 per-target clock gates of the target state each drive 16 or 24
# flops, which placement spreads along the bit slices of the read
# multiplexers. Their leaf buffers then land among those flops and raised
# the regions there by 8 to 10 points after placement (Run record: density
# after the tree). Each flop of a gate of at most 32 registers is placed at
# the widest drive strength of its kind and returned to its own before the
# tree, which leaves about the leaf buffers' area free around them.

set block [ord::get_db_block]
set small_group 32

proc variants_of {master} {
    regsub {_[0-9]+$} [$master getName] {} kind
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {[regexp "^${kind}_\\d+\$" [$other getName]]} {
                lappend found $other
            }
        }
    }
    return [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $found]
}

proc small_group_flops {block small_group} {
    set flops {}
    foreach gate [$block getInsts] {
        if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$gate getMaster]} {
                lappend sinks [$iterm getInst]
            }
        }
        if {[llength $sinks] > $small_group} continue
        foreach inst $sinks {
            if {[[$inst getMaster] isSequential]} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

set changed 0
switch $::tree_reserve_action {
    reserve {
        foreach inst [small_group_flops $block $small_group] {
            set widest [lindex [variants_of [$inst getMaster]] end]
            if {$widest eq [$inst getMaster]} continue
            odb::dbStringProperty_create $inst tree_reserve_master [[$inst getMaster] getName]
            if {![$inst swapMaster $widest]} {
                error "tree_reserve: [$inst getName] cannot take [$widest getName]"
            }
            incr changed
        }
    }
    release {
        set db [ord::get_db]
        foreach inst [$block getInsts] {
            set property [odb::dbStringProperty_find $inst tree_reserve_master]
            if {$property eq "NULL"} continue
            set master [$db findMaster [$property getValue]]
            if {![$inst swapMaster $master]} {
                error "tree_reserve: [$inst getName] cannot return to [$property getValue]"
            }
            odb::dbProperty_destroy $property
            incr changed
        }
    }
    default {
        error "tree_reserve: unknown action $::tree_reserve_action"
    }
}
puts "tree_reserve: $::tree_reserve_action on $changed flops"
