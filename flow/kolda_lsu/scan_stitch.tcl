# KOLDA_SCAN_CHAINS maps each clock port to the top's own chains, as in the
# slice. A chain that the RTL runs through a slice also gets a segment of the
# spine's flops behind the slice's scan_out pin, and KOLDA_SCAN_SLICE_FLOPS
# gives the length of the slice's chains, so that the shares come out even.

# The common stitcher, given no chains, only defines its procs and collects
# the scan elements ({x y inst scan_input output_net clock}).
set top_chains $::env(KOLDA_SCAN_CHAINS)
set ::env(KOLDA_SCAN_CHAINS) {}
source $::env(KOLDA_FLOW)/common/scan_stitch.tcl
set ::env(KOLDA_SCAN_CHAINS) $top_chains

set slice_flops [expr {[info exists ::env(KOLDA_SCAN_SLICE_FLOPS)] ? $::env(KOLDA_SCAN_SLICE_FLOPS) : 0}]
set region_size [expr {[info exists ::env(KOLDA_SCAN_REGION)] ? $::env(KOLDA_SCAN_REGION) : "60 92"}]
lassign [lmap size $region_size {ord::microns_to_dbu $size}] region_width region_height
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc clock_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc driven_by_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# the block pin that drives a net through buffers alone
proc block_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The port buffers between a slice's scan_out pin and the top's scan_out port
# go, once the port is taken off them. The port gets the segment's end instead.
proc drop_port_path {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc lockup_latch {block master name data clock location} {
    set latch [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q] connect $output
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $output
}

proc connect_scan_input {scan_input net} {
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
    }
    $scan_input connect $net
}

# A branch's own serpentine. Its bands are as high as its flops' spacing
# calls for, so that a sparse branch is not crossed every 5.4 um, and of the
# four ways through it the one that starts nearest the previous flop is taken.
proc band_order {elements band previous} {
    set x_values [lmap element $elements {lindex $element 0}]
    set y_values [lmap element $elements {lindex $element 1}]
    set area [expr {double([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values])
                    * ([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values])}]
    set band [expr {max($band, int(sqrt(3 * $area / [llength $elements])))}]
    set best {}
    set best_distance Inf
    foreach upward {1 0} {
        foreach phase {0 1} {
            set keyed {}
            foreach element $elements {
                lassign $element x y
                set row [expr {$upward ? $y / $band : -($y / $band)}]
                lappend keyed [list $row [expr {($row + $phase) % 2 ? -$x : $x}] $element]
            }
            set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
            if {$previous eq ""} {
                return $order
            }
            lassign [lindex $order 0] x y
            set distance [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $order
            }
        }
    }
    return $best
}

# The length of each chain's own part, so that with the block's flops in
# front every chain comes out within one flop of the others where it can.
proc share_out {count prefixes} {
    set level [expr {($count + [tcl::mathop::+ 0 {*}$prefixes]) / double([llength $prefixes])}]
    while {1} {
        set open [lmap prefix $prefixes {expr {$prefix < $level}}]
        set fixed [tcl::mathop::+ 0 {*}[lmap prefix $prefixes is_open $open {expr {$is_open ? $prefix : 0}}]]
        set new_level [expr {($count + $fixed) / double([tcl::mathop::+ 0 {*}$open])}]
        if {$new_level == $level} {
            break
        }
        set level $new_level
    }
    set lengths [lmap prefix $prefixes {expr {max(0, int(floor($level)) - $prefix)}}]
    set left [expr {$count - [tcl::mathop::+ 0 {*}$lengths]}]
    for {set index 0} {$left > 0} {set index [expr {($index + 1) % [llength $lengths]}]} {
        if {[lindex $prefixes $index] < $level} {
            lset lengths $index [expr {[lindex $lengths $index] + 1}]
            incr left -1
        }
    }
    return $lengths
}

# Chains that pass through a slice start their segment near the slice's
# scan_out pin. Their order along the path follows the pins, and the top's own
# chains go into the gaps where they keep the segments' starts nearest them.
proc chain_order {through own lengths anchors} {
    set through [lsort -command [list apply {{anchors a b} {
        expr {[dict get $anchors $a] - [dict get $anchors $b]}}} $anchors] $through]
    set best {}
    set best_cost Inf
    set slots [expr {[llength $through] + [llength $own]}]
    foreach positions [combinations $slots [llength $own]] {
        set order {}
        set next_through 0
        set next_own 0
        for {set slot 0} {$slot < $slots} {incr slot} {
            if {$slot in $positions} {
                lappend order [lindex $own $next_own]
                incr next_own
            } else {
                lappend order [lindex $through $next_through]
                incr next_through
            }
        }
        set start 0
        set cost 0
        foreach chain $order {
            if {[dict exists $anchors $chain]} {
                incr cost [expr {abs($start - [dict get $anchors $chain])}]
            }
            incr start [dict get $lengths $chain]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $order
        }
    }
    return $best
}

proc combinations {count choose} {
    if {$choose == 0} {
        return [list {}]
    }
    set result {}
    for {set first 0} {$first <= $count - $choose} {incr first} {
        foreach rest [combinations [expr {$count - $first - 1}] [expr {$choose - 1}]] {
            lappend result [concat $first [lmap position $rest {expr {$position + $first + 1}}]]
        }
    }
    return $result
}

# chains that reach the top's scan_out through a slice: port index, pin, clock
set through_slices {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [block_driver [$bterm getNet]]
    if {$pin ne "NULL"} {
        set clock [clock_source [[[$pin getInst] findITerm clk] getNet]]
        dict set through_slices $chain [list $pin $clock]
    }
}

set total_latches 0
set stitched {}
foreach {clock own} $top_chains {
    set members [lmap element $elements {
        if {[lindex $element 5] ne $clock} continue
        set element
    }]

    # branches: the flops of one clock gate, and the flops on the clock port's
    # own net in regions of the grid
    set x_values [lmap element $members {lindex $element 0}]
    set y_values [lmap element $members {lindex $element 1}]
    set x_origin [tcl::mathfunc::min {*}$x_values]
    set y_origin [tcl::mathfunc::min {*}$y_values]
    set columns [expr {max(1, round(([tcl::mathfunc::max {*}$x_values] - $x_origin) / double($region_width)))}]
    set rows [expr {max(1, round(([tcl::mathfunc::max {*}$y_values] - $y_origin) / double($region_height)))}]
    set branches {}
    foreach element $members {
        lassign $element x y inst
        set net [clock_net $inst]
        if {[driven_by_port $net]} {
            set column [expr {min($columns - 1, ($x - $x_origin) / $region_width)}]
            set row [expr {min($rows - 1, ($y - $y_origin) / $region_height)}]
            set branch "region $column $row"
        } else {
            set branch [$net getName]
        }
        dict lappend branches $branch $element
    }

    # The path runs up the first column of regions and down the next. Each
    # branch is placed in the region of its centre, and inside the region the
    # branches follow the path's direction.
    set keyed {}
    dict for {branch flops} $branches {
        set count [llength $flops]
        set x [expr {[tcl::mathop::+ 0 {*}[lmap flop $flops {lindex $flop 0}]] / $count}]
        set y [expr {[tcl::mathop::+ 0 {*}[lmap flop $flops {lindex $flop 1}]] / $count}]
        set column [expr {min($columns - 1, ($x - $x_origin) / $region_width)}]
        set row [expr {min($rows - 1, ($y - $y_origin) / $region_height)}]
        set upward [expr {$column % 2 == 0}]
        lappend keyed [list [expr {$column * $rows + ($upward ? $row : $rows - 1 - $row)}] \
                           [expr {$upward ? $y : -$y}] $branch]
    }
    set path {}
    set branch_of {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $item - - branch
        foreach element [band_order [dict get $branches $branch] $band [lrange [lindex $path end] 0 1]] {
            lappend path $element
            dict set branch_of [lindex $element 2] $branch
        }
    }

    # chain lengths and their order along the path
    set through {}
    set anchors {}
    set prefixes {}
    foreach chain [lsort -integer [dict keys $through_slices]] {
        lassign [dict get $through_slices $chain] pin pin_clock
        if {$pin_clock ne $clock || $chain in $own} {
            continue
        }
        if {$slice_flops == 0} {
            error "scan: KOLDA_SCAN_SLICE_FLOPS is needed for chain $chain through [[$pin getInst] getName]"
        }
        lappend through $chain
        lappend prefixes $slice_flops
        lassign [$pin getAvgXY] - pin_x pin_y
        set nearest 0
        set distance Inf
        for {set index 0} {$index < [llength $path]} {incr index} {
            lassign [lindex $path $index] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                set nearest $index
            }
        }
        dict set anchors $chain $nearest
    }
    set all_chains [concat $through $own]
    set lengths {}
    foreach chain $all_chains length [share_out [llength $path] [concat $prefixes [lmap chain $own {expr 0}]]] {
        dict set lengths $chain $length
    }
    set order [chain_order $through $own $lengths $anchors]

    set start 0
    set within 0
    set hops 0
    foreach chain $order {
        set length [dict get $lengths $chain]
        set chain_elements [lrange $path $start [expr {$start + $length - 1}]]
        incr start $length
        if {$length == 0} {
            continue
        }

        # move a flop that feeds one other flop away from the chain's end
        set last [expr {$length - 1}]
        set swap $last
        while {$swap > 0 && [feeds_one_flop [lindex $chain_elements $swap 4]]} {
            incr swap -1
        }
        if {$swap != $last} {
            set tail [lindex $chain_elements $swap]
            set chain_elements [lreplace $chain_elements $swap $swap]
            lappend chain_elements $tail
        }

        set first [lindex $chain_elements 0 2]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set latches 0
        if {[dict exists $through_slices $chain]} {
            # the slice's last flop and the segment's first flop part at the clock root
            set pin [lindex [dict get $through_slices $chain] 0]
            set slice [$pin getInst]
            drop_port_path $scan_out
            # the latch stands outside the slice, level with the pin
            lassign [$pin getAvgXY] - pin_x pin_y
            set outline [$slice getBBox]
            set side [expr {$pin_x > ([$outline xMin] + [$outline xMax]) / 2 ? 1 : -1}]
            set location [list [expr {$pin_x + $side * [ord::microns_to_dbu 1.0]}] $pin_y]
            set previous [lockup_latch $block $lockup_master "scan_lockup_${chain}_$latches" [$pin getNet] \
                              [[$slice findITerm clk] getNet] $location]
            incr latches
            set origin "after [$slice getName] [[$pin getMTerm] getName] ($slice_flops flops)"
        } else {
            # scan_in drives nothing before stitching, so the flow gave it no
            # input buffer
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            if {[$scan_in getNet] eq "NULL"} {
                $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
            }
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            port_buffer $block "scan_in_buffer_$chain" [$scan_in getNet] $previous [$first getLocation]
            set origin "from scan_in\[$chain\]"
        }

        set launch NULL
        foreach element $chain_elements {
            set inst [lindex $element 2]
            if {$launch ne "NULL"} {
                if {[dict get $branch_of $inst] ne [dict get $branch_of $launch]} {
                    set previous [lockup_latch $block $lockup_master "scan_lockup_${chain}_$latches" $previous \
                                      [clock_net $launch] [$launch getLocation]]
                    incr latches
                } else {
                    incr within
                }
                incr hops
            }
            connect_scan_input [lindex $element 3] $previous
            set previous [lindex $element 4]
            set launch $inst
        }
        connect_scan_out $block $chain $previous [$launch getLocation]
        incr total_latches $latches
        dict set stitched $chain 1
        utl::report "scan: chain $chain on $clock, $length flops $origin, $latches lock-up latches"
    }
    utl::report "scan: $clock, [dict size $branches] branches, $hops hops of which $within inside a branch"
}
utl::report "scan: $total_latches lock-up latches"
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] && ![dict exists $stitched $chain]} {
        utl::report "scan: scan_out\[$chain\] left as the RTL connects it"
    }
}
