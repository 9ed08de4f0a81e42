source $::env(KOLDA_FLOW)/common/floorplan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# slices
set slices {}
foreach inst [block_macros $block] {
    if {[[$inst getMaster] getName] eq "kolda_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "top floorplan: expected four slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [dbu_um [$slice_master getWidth]]
set slice_height [dbu_um [$slice_master getHeight]]

# outline
# The spine's width is set by its vertical wiring beside the lane-group
# macro, where at least 3,613 nets of the placed top cross y = 100 um and the
# macro takes M3 from a third of the width. At 90.3 um (the bottom edge's
# 2,404 pins on every other track of M3, M5 and M7) global routing
# overflowed there. At 120 um the crossing uses about 80% of the derated
# vertical tracks, as the channel between the slice rows did at 90.3 um
# without overflow. The channel between the slice rows carries the AHB
# wires to the register block. The lower slices sit on a 192 nm grid and the
# upper ones, mirrored, 24 nm off it, so that both find their M4 and M6 pins
# on the top's tracks; each row lies within a row height of the core's edge.
set spine_width 120.042
set channel 8.1
set margin 0.54
set row_height 0.27
set track_grid 0.192

proc on_grid {value grid phase} {
    set phase [expr {fmod($phase, $grid)}]
    if {$phase < 0} {
        set phase [expr {$phase + $grid}]
    }
    return [expr {ceil(($value - $phase) / $grid - 1e-6) * $grid + $phase}]
}

set core_width [expr {2 * $slice_width + $spine_width}]
set lower_y [on_grid $margin $track_grid 0]
set upper_y [on_grid [expr {$lower_y + $slice_height + $channel}] $track_grid [expr {0.024 - $slice_height}]]
set core_top [on_grid [expr {$upper_y + $slice_height}] $row_height $margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
utl::report "top floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, channel [format %.3f [expr {$upper_y - $lower_y - $slice_height}]] um"

set left_x $margin
set right_x [expr {$margin + $slice_width + $spine_width}]
set spine_low [expr {$margin + $slice_width}]
set spine_high $right_x

# slices, mirrored about the spine and about the horizontal centre line, so
# that every slice's pin edge faces the spine
foreach {name x y orientation} [list \
        u_slice0 $left_x $lower_y R0 \
        u_slice1 $right_x $lower_y MY \
        u_slice2 $left_x $upper_y MX \
        u_slice3 $right_x $upper_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# spine macros
# The tag macros are read in CO and compared in TC, and the lane-group macro
# is written in TC, all at the bottom of the spine, so the three stand just
# above the band that the request buffer and writeback register take along
# the bottom pins. The tag macros face each other across the tag compare,
# and the lane-group macro sits above them.
set setback 20.0
set centre [expr {($spine_low + $spine_high) / 2}]
set tags {}
set group_ram NULL
foreach inst [block_macros $block] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeregfile_128x64"} {
        lappend tags $inst
    } elseif {$master_name eq "fakeram7_64x256"} {
        set group_ram $inst
    }
}
if {[llength $tags] != 2 || $group_ram eq "NULL"} {
    error "top floorplan: expected two tag macros and one lane-group macro"
}
set tags [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tags]
set tag_master [[lindex $tags 0] getMaster]
set tag_width [dbu_um [$tag_master getWidth]]
set tag_height [dbu_um [$tag_master getHeight]]
set tag_y [expr {$margin + $setback}]
set tag_gap 24.0
place_macro -macro_name [[lindex $tags 0] getName] -orientation MY \
    -location [list [expr {$centre - $tag_gap / 2 - $tag_width}] $tag_y]
place_macro -macro_name [[lindex $tags 1] getName] -orientation R0 \
    -location [list [expr {$centre + $tag_gap / 2}] $tag_y]

# The lane-group macro stands high in the lower half, 10 um below the channel.
# Over a macro only M6 runs horizontally, and the lower slices' responses
# cross the spine to their lanes' writeback bits at the bottom. Placed just
# above the tags, the macro left those wires too few tracks to cross at
# y = 30 to 90 um (3,888 tracks of overflow at global route); higher up they
# can cross below it.
set group_master [$group_ram getMaster]
set group_top [expr {$lower_y + $slice_height - 10.0}]
place_macro -macro_name [$group_ram getName] -orientation R0 \
    -location [list [expr {$centre - [dbu_um [$group_master getWidth]] / 2}] \
                   [expr {$group_top - [dbu_um [$group_master getHeight]]}]]
foreach inst [concat $tags [list $group_ram]] {
    $inst setPlacementStatus FIRM
}

# reserved M6 stripes
# The slices leave a third of their M6 tracks open in stripes; the top
# blocks them for the core's texture buses, across the whole width.
set m6 [[ord::get_db_tech] findLayer M6]
set spacing 0.032
set windows {}
set slice_height_dbu [$slice_master getHeight]
foreach inst $slices {
    set base [[$inst getBBox] yMin]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    set covered {}
    foreach obstruction [$slice_master getObstructions] {
        if {[$obstruction getTechLayer] ne $m6} {
            continue
        }
        set low [$obstruction yMin]
        set high [$obstruction yMax]
        if {$mirrored} {
            lassign [list [expr {$slice_height_dbu - $high}] [expr {$slice_height_dbu - $low}]] low high
        }
        lappend covered [list [expr {$base + $low}] [expr {$base + $high}]]
    }
    set covered [lsort -integer -index 0 $covered]
    for {set index 0} {$index < [llength $covered] - 1} {incr index} {
        set low [lindex $covered $index 1]
        set high [lindex $covered [expr {$index + 1}] 0]
        if {$high > $low} {
            dict set windows [list $low $high] 1
        }
    }
}
foreach window [dict keys $windows] {
    lassign $window low high
    odb::dbObstruction_create $block $m6 0 [expr {$low + [um_dbu $spacing]}] \
        [um_dbu $die_width] [expr {$high - [um_dbu $spacing]}]
}
utl::report "top floorplan: [dict size $windows] M6 stripes reserved"

# The rest of M6 over a slice is the slice's own. The top's wires keep out of
# it but for 1 um along the pin edge, where they reach the slice's M6 pins.
set pin_reach [um_dbu 1.0]
foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x0 [$box xMin]
        set x1 [expr {[$box xMax] - $pin_reach}]
    } else {
        set x0 [expr {[$box xMin] + $pin_reach}]
        set x1 [$box xMax]
    }
    odb::dbObstruction_create $block $m6 $x0 [$box yMin] $x1 [$box yMax]
}

# bottom edge pins
# Request and writeback lanes alternate along the bottom edge within the
# spine's width, lane 0 at the left, with the request and writeback fields,
# clock and reset at the middle.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc lane_bits {name lane width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[[expr {$width * $lane + $bit}]\]"
    }
    return $bits
}

set lanes {}
for {set lane 0} {$lane < 32} {incr lane} {
    lappend lanes [concat [lane_bits req_addr $lane 40] [list "req_mask\[$lane\]"] \
        [lane_bits wb_data $lane 32] [list "wb_mask\[$lane\]"]]
}
set middle [concat req_valid req_ready [bus_bits req_warp 6] [bus_bits req_reg 8] [bus_bits req_size 3] \
    clk rst_n wb_valid [bus_bits wb_warp 6] [bus_bits wb_reg 8]]
set bottom [concat {*}[lrange $lanes 0 15] $middle {*}[lrange $lanes 16 31]]

# vertical pin slots: every other track of each layer within the span,
# clear of the power straps' columns
proc vertical_slots {layers low high} {
    set slots {}
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [[ord::get_db_block] findTrackGrid $layer]
        lassign [$grid getGridPatternX 0] origin count step
        set origin [dbu_um $origin]
        set step [dbu_um $step]
        set first [expr {int(ceil(($low - $origin) / $step))}]
        set last [expr {int(floor(($high - $origin) / $step))}]
        for {set track $first} {$track <= $last} {incr track 2} {
            set x [expr {$origin + $track * $step}]
            if {![strap_column $layer_name $x]} {
                lappend slots [list $x $layer_name]
            }
        }
    }
    return [lsort -real -index 0 $slots]
}

proc place_along {names slots side} {
    set count [llength $names]
    set available [llength $slots]
    if {$count > $available} {
        error "top floorplan: $count pins for $available slots on the $side edge"
    }
    set index 0
    foreach name $names {
        set slot [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]]
        lassign $slot position layer_name
        set width [dbu_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
        set die [[ord::get_db_block] getDieArea]
        if {$side eq "bottom"} {
            set location [list $position 0]
        } elseif {$side eq "top"} {
            set location [list $position [dbu_um [$die yMax]]]
        } else {
            set location [list 0 $position]
        }
        if {$side eq "left"} {
            set size [list 0.5 $width]
        } else {
            set size [list $width 0.5]
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    return [expr {100.0 * $count / $available}]
}

source $::env(KOLDA_FLOW)/kolda_lsu/grid_plan.tcl

set pin_margin 1.0
set slots [vertical_slots {M3 M5 M7} [expr {$spine_low + $pin_margin}] [expr {$spine_high - $pin_margin}]]
set used [place_along $bottom $slots bottom]
utl::report "top floorplan: [llength $bottom] bottom pins in [llength $slots] slots ([format %.0f $used]%)"

# top edge pins
# Miss requests and fills leave and arrive at the top of the spine, where the
# miss queue and fill buffer sit, with the scan pins beside them.
set top_pins [concat miss_valid miss_ready [bus_bits miss_addr 33] [bus_bits miss_id 5] \
    fill_valid fill_credit [bus_bits fill_id 5] [bus_bits fill_beat 2] [bus_bits fill_data 256] \
    scan_en test_mode [bus_bits scan_in 21] [bus_bits scan_out 21]]
set slots [vertical_slots {M5 M7} [expr {$spine_low + $pin_margin}] [expr {$spine_high - $pin_margin}]]
set used [place_along $top_pins $slots top]
utl::report "top floorplan: [llength $top_pins] top pins ([format %.0f $used]% of the slots)"

# left edge pins
# The AHB port enters through the channel between the left slices.
set left_pins [concat hclk hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
    [bus_bits ahb_htrans 2] [bus_bits ahb_hsize 3] [bus_bits ahb_haddr 12] \
    [bus_bits ahb_hwdata 32] [bus_bits ahb_hrdata 32]]
set channel_low [expr {$lower_y + $slice_height + 0.3}]
set channel_high [expr {$upper_y - 0.3}]
set slots {}
foreach layer_name {M4 M6} {
    lassign [horizontal_tracks $layer_name] origin step
    set first [expr {int(ceil(($channel_low - $origin) / $step))}]
    set last [expr {int(floor(($channel_high - $origin) / $step))}]
    for {set track $first} {$track <= $last} {incr track 2} {
        lappend slots [list [expr {$origin + $track * $step}] $layer_name]
    }
}
set slots [lsort -real -index 0 $slots]
set used [place_along $left_pins $slots left]
utl::report "top floorplan: [llength $left_pins] left pins ([format %.0f $used]% of the slots)"

check_pin_list $block [concat $bottom $top_pins $left_pins]

# the upper slices' responses merged in the upper half (response_merge.tcl)
source $::env(KOLDA_FLOW)/kolda_lsu/response_merge.tcl
