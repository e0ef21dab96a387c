# =============================================================================
# scan_replace.tcl : swap every flop for its scan equivalent
# =============================================================================

# Flops are swapped before placement, so that placement and repair see the
# scan cells' area and their slower data pins. The chains are stitched later
# by location, one chain for ring_clk and seven for core_clk.
set_dft_config -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set plain 0
set scan  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
        if {[regexp {^sky130_fd_sc_hd__s} $master]} {
            incr scan
        } else {
            incr plain
        }
    }
}
puts "scan_replace: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
    error "scan_replace.tcl: $plain flops have no scan equivalent"
}

# -----------------------------------------------------------------------------
# Single-output scan flops
# -----------------------------------------------------------------------------

# scan_replace takes the scan flops with both outputs (sdfrbp, sedfxbp) for
# flops that use only Q, and ignores set_dont_use. Their Q-only twins are
# 11% and 6% smaller, which in the target state's registers is 4 points of
# region density. The instance cannot change its master in place, since the
# pin counts differ, so each is built anew under its own name.
set db [ord::get_db]
set single 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(sdfrbp|sedfxbp|sdfxbp|sdfsbp)_(\d+)$} $master -> kind size]} {
        continue
    }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__[string range $kind 0 end-2]tp_$size]
    if {$twin eq "NULL"} {
        error "scan_replace.tcl: no single-output twin of $master"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_replaced
    set new_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        if {$pin eq "Q_N"} continue
        set new_pin [$new_inst findITerm $pin]
        if {$new_pin eq "NULL"} {
            error "scan_replace.tcl: $twin has no pin $pin"
        }
        $new_pin connect $net
    }
    odb::dbInst_destroy $inst
    incr single
}
puts "scan_replace: $single flops rebuilt with a single output"

# -----------------------------------------------------------------------------
# Scan pins until the chains are stitched
# -----------------------------------------------------------------------------

# Every scan enable goes to scan_en now. Each scan data input takes its own
# flop's output, which is the single extra load that the stitched chain will
# put on that net, so placement and repair see the final loading. The
# stitch moves each scan data input to the previous flop of its chain.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_replace.tcl: scan_en has no net"
}

set held 0
foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SCE]
    set data_pin   [$inst findITerm SCD]
    if {$enable_pin eq "NULL" || $data_pin eq "NULL"} {
        continue
    }
    set output_net "NULL"
    foreach name {Q Q_N} {
        set output_pin [$inst findITerm $name]
        if {$output_pin ne "NULL" && [$output_pin getNet] ne "NULL"} {
            set output_net [$output_pin getNet]
            break
        }
    }
    if {$output_net eq "NULL"} {
        error "scan_replace.tcl: [$inst getName] drives no net"
    }
    $enable_pin connect $scan_enable_net
    $data_pin connect $output_net
    incr held
}
puts "scan_replace: $held scan inputs held until stitching"
