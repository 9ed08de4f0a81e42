source $::env(KOLDA_FLOW)/common/floorplan_util.tcl

# The builder has built below the trunk's taps and below every clock gate
# (clock_trunk.tcl). Here the slices are fed from the clock port, the SRAMs
# and the largest gates get feeds of their own from the trunk, the branches
# are balanced at their roots, and the slices are matched to the spine.
set block [ord::get_db_block]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# registers below a branch's root net, through buffers and inverters and not
# through another clock gate
proc branch_registers {net} {
    set registers {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                continue
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

proc pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk $corner]} {
        error "post_cts: no clk arrival at $name ($arrivals)"
    }
    return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Slices. The trunk's nodes arrive too late for the slices, whose registers
# sit a slice's insertion (some 275 ps at the slow corner) behind their pins:
# fed from the node of their half, level with their pins, the slices'
# registers came 90 ps after the spine's. So each slice is fed by a buffer of
# its own at the trunk's last repeater below the centre, which stands level
# with the lower slices' pins. The upper slices' longer runs get repeaters,
# and their registers still trail the spine's by about 20 ps (fed from the
# centre instead, by about 45 ps). A slice that leads gets pad buffers at the
# end. The same buffer clocks the lock-up latches behind that slice.
set slice_buffers {}
set slice_taps {}
foreach entry $::slice_clock_pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set name [$inst getName]
    set node [$block findInst [dict get $::clock_trunk_buffers $::clock_trunk_last_repeater]]
    set node_net [[$node findITerm Y] getNet]
    $iterm connect $node_net
    set loads [list $name/clk]
    if {[dict exists $::slice_lockup_pins $name]} {
        foreach pin [dict get $::slice_lockup_pins $name] {
            [[$block findInst [file dirname $pin]] findITerm CLK] connect $node_net
            lappend loads $pin
        }
    }
    dict set slice_taps $name [list [$node_net getName] $loads [$node getLocation]]
}
estimate_parasitics -placement
dict for {name entry} $slice_taps {
    lassign $entry node_net loads location
    lassign $location x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $node_net \
        -load_pins $loads -location [list [dbu_um $x] [dbu_um $y]] -buffer_name ${name}_clkbuf -net_name ${name}_clk]]
    dict set slice_buffers $name [$buffer getName]
}

# long wires of the new trees and of the slices' feeds, so that the balancing
# below sees them
repair_clock_nets
estimate_parasitics -placement

# Leaf nets that reach far registers. The builder's clusters are not always
# within their diameter: one leaf of u_replay_engine's gate drove registers
# 78 um apart from a buffer at one end, 119 ps of slew at the slow corner.
# The registers of such a net more than 20 um from its driver get a buffer of
# their own at their centre.
sta::worst_slack_cmd max
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
        dict set slow_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
}
set split 0
foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [um_dbu 20.0]} {
            lappend far "[$inst getName]/[[$iterm getMTerm] getName]"
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $name -load_pins $far \
        -location [list [dbu_um [expr {$sum_x / [llength $far]}]] [dbu_um [expr {$sum_y / [llength $far]}]]] \
        -buffer_name clk_leaf_split_$split -net_name clk_leaf_split_$split
    incr split
}
utl::report "post_cts: [dict size $slow_nets] leaf nets over 60 ps of slew, $split split"
estimate_parasitics -placement

# SRAM clock pins behind a buffer of their own, fed from the trunk's node of
# their region
set sram_index 0
set sram_buffers {}
set sram_taps {}
set express_gates {}
set sram_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm
    dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [dict get $::clock_trunk_regions [join [region_of $x $y] _]]
    set pins {}
    foreach iterm $iterms {
        $iterm connect [$block findNet $best]
        lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    dict set sram_taps $name [list $best $pins $x $y]
}
estimate_parasitics -placement
dict for {name entry} $sram_taps {
    lassign $entry best pins x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $best -load_pins $pins \
        -location [list [dbu_um $x] [dbu_um $y]] -buffer_name sram_clkbuf_$sram_index -net_name sram_clk_$sram_index]]
    lappend sram_buffers [$buffer getName]
    utl::report "post_cts: $name on $best"
    incr sram_index
}
estimate_parasitics -placement

# Gates of 100 registers or more hang a deep tree below them: each is fed
# straight from its region's trunk node by a buffer of its own there.
set express 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] ||
            [llength [branch_registers [[$inst findITerm GCLK] getNet]]] < 100} {
        continue
    }
    lassign [$inst getLocation] x y
    set node [dict get $::clock_trunk_regions [join [region_of $x $y] _]]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [$block findNet $node]
    dict set express_gates [$inst getName] $node
}
estimate_parasitics -placement
dict for {name node} $express_gates {
    lassign [[[$block findNet $node] getFirstOutput] getInst] driver
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $node -load_pins [list $name/CLK] \
        -location [list [dbu_um $x] [dbu_um $y]] -buffer_name clk_express_$express -net_name clk_express_$express
    incr express
}
utl::report "post_cts: $express clock gates fed from their region's trunk node"
estimate_parasitics -placement

# branches: each clock gate's registers, each tap's free registers, each SRAM
set branches {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set branches $name [list $name/CLK [branch_registers [[$inst findITerm GCLK] getNet]]]
    }
}
set roots $sram_buffers
dict for {name inst_name} $::clock_trunk_buffers {
    if {[string match *_regs $name]} {
        lappend roots $inst_name
    }
}
foreach name $roots {
    dict set branches $name [list $name/A [branch_registers [[[$block findInst $name] findITerm Y] getNet]]]
}

proc branch_means {branches corner} {
    set means {}
    dict for {name branch} $branches {
        dict set means $name [mean_arrival [lindex $branch 1] $corner]
    }
    return $means
}

source $::env(KOLDA_FLOW)/common/insertion.tcl
set insertion [slice_insertion slow]
proc slice_mean {insertion} {
    set pins {}
    foreach entry $::slice_clock_pins {
        lappend pins "[[[lindex $entry 0] getInst] getName]/clk"
    }
    return [expr {[mean_arrival $pins slow] + $insertion}]
}
# Each early branch gets buffers at its root until it is within the window
# below a target a little under the latest branch, or at the latest slice's
# registers where those trail the spine: a trailing slice cannot be made
# earlier, while a leading one gets pads below. A buffer's delay is read
# back after each round. The target stays fixed: chasing the latest branch
# let every overshoot raise it.
set window 12.0
set pad_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set pad_count 0
set step_delay [dict create BUFx4_ASAP7_75t_L 22.0 BUFx2_ASAP7_75t_L 15.0]
set means [branch_means $branches slow]
set latest_slice 0.0
foreach entry $::slice_clock_pins {
    set name [[[lindex $entry 0] getInst] getName]
    set latest_slice [expr {max($latest_slice, [pin_arrival $name/clk slow] + $insertion)}]
}
set target [expr {max([tcl::mathfunc::max {*}[dict values $means]] - $window / 2, $latest_slice)}]
utl::report [format "post_cts: latest slice's registers at %.1f ps" $latest_slice]
for {set round 0} {$round < 8} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    utl::report [format "post_cts: round %d, branch means %.1f to %.1f ps, target %.1f ps" $round $earliest $latest $target]
    set pending {}
    dict for {name mean} $means {
        set short [expr {$target - $mean}]
        if {$short <= $window / 2} {
            continue
        }
        # a large buffer while it reads more than one short, then a small one
        set cell [lindex $pad_cells [expr {$short > [dict get $step_delay BUFx4_ASAP7_75t_L] ? 0 : 1}]]
        set count [expr {max(1, int(floor($short / [dict get $step_delay $cell])))}]
        set root [lindex [dict get $branches $name] 0]
        set inst [$block findInst [lindex [split $root /] 0]]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [list $root] \
                -location [list [dbu_um $x] [dbu_um $y]] -buffer_name clk_pad_$pad_count -net_name clk_pad_$pad_count
            incr pad_count
        }
        dict set pending $name [list $mean $count $cell]
    }
    if {[dict size $pending] == 0} {
        break
    }
    estimate_parasitics -placement
    set means [branch_means $branches slow]
    foreach cell $pad_cells {
        set gained 0.0
        set buffers 0
        dict for {name entry} $pending {
            lassign $entry before count used
            if {$used eq $cell} {
                set gained [expr {$gained + [dict get $means $name] - $before}]
                incr buffers $count
            }
        }
        if {$buffers > 0} {
            dict set step_delay $cell [expr {max(5.0, $gained / $buffers)}]
        }
    }
    utl::report [format "post_cts: %d branches padded, %s" [dict size $pending] $step_delay]
}
utl::report "post_cts: $pad_count pad buffers in [dict size $branches] branches"

set spine_mean [mean_clock_arrival clk slow]
utl::report [format "post_cts: spine registers at %.1f ps, slice registers at %.1f ps" $spine_mean [slice_mean $insertion]]

# A slice whose registers lead the spine's gets buffers ahead of its pin
# buffer. One that trails is only reported: the slices hang on the trunk, so
# delaying the trunk would delay them too.
set slice_pads 0
for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach entry $::slice_clock_pins {
        set name [[[lindex $entry 0] getInst] getName]
        set lead [expr {$spine_mean - [pin_arrival $name/clk slow] - $insertion}]
        set cell [lindex $pad_cells [expr {$lead > [dict get $step_delay BUFx4_ASAP7_75t_L] ? 0 : 1}]]
        set count [expr {max(0, int(round(($lead - 2.0) / [dict get $step_delay $cell])))}]
        set buffer [dict get $slice_buffers $name]
        lassign [[$block findInst $buffer] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [list $buffer/A] \
                -location [list [dbu_um $x] [dbu_um $y]] -buffer_name clk_slice_pad_$slice_pads -net_name clk_slice_pad_$slice_pads
            incr slice_pads
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach entry $::slice_clock_pins {
    set name [[[lindex $entry 0] getInst] getName]
    utl::report [format "post_cts: %s registers at %.1f ps, spine registers at %.1f ps" $name \
        [expr {[pin_arrival $name/clk slow] + $insertion}] $spine_mean]
}
utl::report "post_cts: $slice_pads pad buffers ahead of the slices"

# Hold repair may use the kit's delay cells, which the platform's list of
# cells not to use (*xp*) bars. With buffers alone, repair of the scan hops
# stopped at the resizer's buffer limit (RSZ-0060) after 13,484 buffers; with
# the delay cells the same tree took 6,434 and the step ended.
source $::env(KOLDA_FLOW)/kolda_lsu/delay_cells.tcl

# Repair may copy a clock gate to share out its load, and the copy is a clock
# branch that the scan lock-up latches (scan_lockup.tcl) were not placed for.
set ::env(SKIP_GATE_CLONING) 1

source $::env(KOLDA_FLOW)/common/post_cts.tcl

# scan inputs that repair left short of hold get delay cells of their own
source $::env(KOLDA_FLOW)/kolda_lsu/scan_hold.tcl
estimate_parasitics -placement
kolda_scan_hold HB4xp67_ASAP7_75t_L 30.0 $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
