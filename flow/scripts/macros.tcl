# =============================================================================
# macros.tcl : SRAM placement and orientation from the data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
# Hooks are sourced inside a procedure, so what the procedures below share
# lives in the global namespace.
set ::core_x0 [expr {double([$core xMin]) / $dbu}]
set ::core_y0 [expr {double([$core yMin]) / $dbu}]
set ::core_x1 [expr {double([$core xMax]) / $dbu}]
set ::core_y1 [expr {double([$core yMax]) / $dbu}]
set core_x0 $::core_x0
set core_y0 $::core_y0
set core_x1 $::core_x1
set core_y1 $::core_y1

# -----------------------------------------------------------------------------
# Channel rules
# -----------------------------------------------------------------------------

set corridor    60.0
set bottom_face 40.0
set top_face    30.0
set side_face   15.0

# A channel against the core edge holds rows only 5 um inside the halo, and
# rows under 14 um get no taps, so such a channel is at least 20 um.
set edge_channel 20.0
set ::corridor $corridor

# -----------------------------------------------------------------------------
# Lookup and placement
# -----------------------------------------------------------------------------

# A wrapper's macro is found by its master and by the wrapper's instance
# name, whatever hierarchy separator synthesis left in the flat name.
proc find_macro {unit master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match "*${unit}*" [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} {
            error "macros.tcl: $unit is [[$inst getMaster] getName], not $master"
        }
        lappend found $inst
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] macros match $unit"
    }
    return [lindex $found 0]
}

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# The lower left corner is snapped west to the site grid. An upright macro
# that is not flush with the core edge has its top edge put 0.8 um above a
# multiple of 6.9 um, where sky130hd SRAM channels routed clean. A turned
# macro would stand on a multiple of 6.8 um, so that its ring meets the met5
# straps (pdn.tcl). The snap moves the macro north or south as given, so
# that it never narrows the channel on the other side.
proc snap {value step offset direction} {
    set steps [expr {($value - $offset) / $step}]
    if {$direction eq "north"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {$step * $steps + $offset}]
}

proc place_sram {inst orient x y direction} {
    set core_y0 $::core_y0
    set top_limit [expr {$::core_y1 - $::corridor}]
    lassign [macro_size $inst $orient] width height
    set x [expr {0.46 * floor($x / 0.46 + 1e-6)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        set y [snap $y 6.8 0.0 $direction]
    } elseif {abs($y - $core_y0) > 0.01} {
        set y [expr {[snap [expr {$y + $height}] 6.9 0.8 $direction] - $height}]
    }
    if {$y < $core_y0 - 0.001 || $y + $height > $top_limit + 0.001} {
        error "macros.tcl: [$inst getName] leaves the core or enters the north corridor"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-28s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
    return $x
}

set big   sky130_sram_2kbyte_1rw1r_32x512_8
set small sky130_sram_1kbyte_1rw1r_32x256_8

set queue_due    [find_macro u_queue_due    $big]
set queue_info   [find_macro u_queue_info   $big]
set template_a   [find_macro u_template_a   $big]
set template_b   [find_macro u_template_b   $big]
set target_table [find_macro u_target_table $small]
set sincos_a     [find_macro u_sincos_a     $small]
set sincos_b     [find_macro u_sincos_b     $small]

lassign [macro_size $queue_due R0]  big_width big_height
lassign [macro_size $sincos_a R0]   small_width small_height

# -----------------------------------------------------------------------------
# North and south rows
# -----------------------------------------------------------------------------

# Each row holds a queue, an oscillator table and a template, from
# west to east, and the target table stands between the two queues at
# the west end. The band between the rows holds the merge, the lanes and the
# output stage, with every port-0 face opening onto it. The positions are
# worked from the east edge. The west pins stand at the mouths of the two
# channels around the table, which lead into the band, and an edge channel
# of 30 um takes their nets there. Logic placed further west of the table
# could reach the band only through those channels.
set west_strip 30.0

# The south row stands on the core edge, raised by the grid rule above so
# that its port-0 faces keep a clean routing cell. The gap of 5 to 7 um that
# this leaves under each macro lies inside its halo and holds no row, and
# the unused port-1 faces reach their ties and clock along it.
set south_base [expr {$core_y0 + 1.0}]

# Templates: port 0 into the band, port 1 north to a channel under the
# corridor, and the port-1 address pins on the east face. Copy B has no
# port-1 reader at three lanes, so it stands on the south edge.
set template_x [expr {$core_x1 - $edge_channel - $big_width}]
set north_top  [expr {$core_y1 - $corridor}]
set template_x [place_sram $template_a R0 $template_x [expr {$north_top - $top_face - $big_height}] south]
place_sram $template_b MX $template_x $south_base north

# Queues: port 0 into the band, toward the merge, and port 1 tied off, so
# that the due-time queue stands against the corridor and the info queue
# on the south edge. The height between the queues
# is then enough for the target table and both port-0 channels.
set queue_x [expr {$core_x0 + $west_strip}]
set queue_x [place_sram $queue_due R0 $queue_x [expr {$north_top - $big_height}] south]
place_sram $queue_info MX $queue_x $south_base north

# Oscillator tables upright between the queues and the templates. Copy A's
# top is level with the template's, so that its port 1 reaches lane 1
# through the channel under the corridor, as the template's does, and copy
# B stands on the south edge, as its port 1 is unused. Turned, the
# tables stood 82 um taller and narrowed the band where the merge meets the
# lanes. The channel to the template takes what is left of the row.
set sincos_x [expr {$queue_x + $big_width + $top_face + $side_face + $side_face}]
set sincos_x [place_sram $sincos_a R0 $sincos_x [expr {$north_top - $top_face - $small_height}] south]
place_sram $sincos_b MX $sincos_x $south_base north

# Target table upright between the queues, mirrored so that its port-0
# address pins face east into the band and its data pins face south. Its
# port-0 face shares the channel over the info queue, and its unused port
# faces the due-time queue's port-0 face. Turned, its met4 pins lay across
# the met4 direction and the router's access stubs broke the met4 rules.
# The channel under the table takes twice the port-0 rule, and the channel
# over it what is left.
set queue_info_top [expr {double([[$queue_info getBBox] yMax]) / $dbu}]
place_sram $target_table MY $queue_x [expr {$queue_info_top + 2 * $bottom_face}] north
