source $::env(KOLDA_FLOW)/common/floorplan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# macros
set macros [block_macros $block]
if {[llength $macros] != 4} {
    error "slice floorplan: expected four data macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [dbu_um [$macro_master getWidth]]
set macro_height [dbu_um [$macro_master getHeight]]

# outline
# The height holds the two macro rows and a channel between them for the
# macros' address and enable wiring. The width gives the standard cells 46% of
# the core less the macros, counting the scan flops that replace the plain ones
# and 20% more for taps, repair and hold buffers and the clock tree. At 25%
# the routed slice came to 44.29% as the plan counts it; a trial at 20% came
# to 46.34% at global route, with no overflow (runs/kolda_slice_growth.rst).
set channel 8.04
set target_utilization 0.46
set growth 1.20
set macro_gap 2.0
set core_margin 0.54
set core_margin_y 2.16
set row_height 0.27
set width_step 0.432

set cell_area [expr {[standard_cell_area $block] + [scan_swap_area $block]}]
set placed_area [expr {$growth * $cell_area}]
set core_height [expr {2 * $macro_height + $channel}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_area [expr {$placed_area / $target_utilization + 4 * $macro_width * $macro_height}]
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]

# The core stands two rows inside the die at the sides, so that the outer
# rails keep their vias, and eight rows inside at the bottom and top. With
# the macros flush with the core's edges, eight rows (2.16 um) put the signal
# pins of both macro rows on the M4 tracks (offset 12 nm, pitch 48 nm); at
# two rows every macro pin stood 12 nm off its track and the detailed router
# found no path to 22 of them.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin_y [expr {$core_margin + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
utl::report "slice floorplan: cell area [format %.1f $cell_area] um2 with scan flops, die [format %.3f $die_width] x [format %.3f $die_height] um"

# data macros
# Both rows stand against the outer (west) edge with their pins facing the
# spine. The lower row is mirrored about the y axis and the upper row turned
# by 180 degrees, so that both rows bring their address and enable pins to the
# channel between them. The outer column's pins cross the inner macros on M6,
# and the gap between the columns gives those pins room to climb.
set outer_x $core_margin
set inner_x [expr {$core_margin + $macro_width + $macro_gap}]
set lower_y $core_margin_y
set upper_y [expr {$core_margin_y + $core_height - $macro_height}]
foreach {pattern x y orientation} [list \
        *row0_high* $outer_x $lower_y MY \
        *row0_low* $inner_x $lower_y MY \
        *row1_high* $outer_x $upper_y R180 \
        *row1_low* $inner_x $upper_y R180] {
    set macro [find_one_macro $macros $pattern]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
}

# keep standard cells out of the gap between the macro columns
odb::dbBlockage_create $block [um_dbu [expr {$outer_x + $macro_width}]] 0 \
    [um_dbu $inner_x] [um_dbu $die_height]

# reserved M6 stripes
source $::env(KOLDA_FLOW)/kolda_slice/m6_plan.tcl
set m6 [[ord::get_db_tech] findLayer M6]
foreach stripe [m6_reserved_tracks] {
    lassign $stripe first last
    odb::dbObstruction_create $block $m6 0 [um_dbu [expr {[m6_track_y $first] - 0.016}]] \
        [um_dbu $die_width] [um_dbu [expr {[m6_track_y $last] + 0.016}]]
}

# signal pins
# Every signal pin is on the east edge, which faces the spine in u_slice0.
# The 32 lanes run upward in order, each with its response word, mask bit,
# offset and eight fill data bits, and the clock, reset, command fields and
# scan pins sit at the middle, beside the macros' address pins.
set lane_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
    set pins {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend pins "rsp_data\[[expr {32 * $lane + $bit}]\]"
    }
    lappend pins "cmd_mask\[$lane\]"
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend pins "cmd_offset\[[expr {5 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins "cmd_fill_data\[[expr {8 * $lane + $bit}]\]"
    }
    lappend lane_pins $pins
}
set control_pins {}
foreach bus {scan_in scan_out} {
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend control_pins "$bus\[$bit\]"
    }
}
lappend control_pins scan_en test_mode rst_n cmd_valid clk cmd_write
foreach {bus width} {cmd_way 2 cmd_set 7 cmd_size 3} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend control_pins "$bus\[$bit\]"
    }
}
set edge_order [concat {*}[lrange $lane_pins 0 15] $control_pins {*}[lrange $lane_pins 16 31]]
check_pin_list $block $edge_order

set margin 0.5
set pitch [expr {($die_height - 2 * $margin) / [llength $edge_order]}]
set m6_free [m6_pin_tracks]
set used_m4 {}
set used_m6 {}
set slot 0
foreach name $edge_order {
    set y [expr {$margin + ($slot + 0.5) * $pitch}]
    set track [m6_track_at $y]
    if {$slot % 2 == 1 && [dict exists $m6_free $track]
            && ![dict exists $used_m6 [expr {$track - 1}]] && ![dict exists $used_m6 $track]} {
        dict set used_m6 $track 1
        place_pin -pin_name $name -layer M6 -location [list $die_width [m6_track_y $track]] \
            -pin_size {0.5 0.032} -force_to_die_boundary
    } else {
        set track [m4_track_at $y]
        while {[dict exists $used_m4 $track] || [dict exists $used_m4 [expr {$track - 1}]]} {
            incr track
        }
        dict set used_m4 $track 1
        place_pin -pin_name $name -layer M4 -location [list $die_width [m4_track_y $track]] \
            -pin_size {0.5 0.024} -force_to_die_boundary
    }
    incr slot
}
utl::report "slice floorplan: [dict size $used_m4] pins on M4, [dict size $used_m6] on M6, pitch [format %.4f $pitch] um"
