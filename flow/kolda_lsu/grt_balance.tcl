# The clock branches balanced again on the global route's parasitics.
#
# The tree step balances the branches' mean register arrivals and matches the
# slices to the spine on placement parasitics (post_cts.tcl). On the routed
# fourth top the spread of the branch means grew from 23.7 to 80.3 ps and the
# spine fell 42.9 ps behind the slices at the slow corner, from the wires
# that the estimate did not see (runs/kolda_lsu_eco_4.rst). Here, right after
# the first global route, the same rules run again on the global route's
# parasitics, before the flow's repair after global routing:
#   - every branch whose mean lies more than 6 ps under a target gets buffers
#     at its root; the target is 6 ps under the latest branch, or the latest
#     slice's registers where those trail the spine;
#   - a slice whose registers lead the spine's mean gets buffers ahead of its
#     pin buffer.
# A branch is a clock gate's registers (root: the gate's CLK pin), a trunk
# tap's free registers (root: the tap buffer's input) or an SRAM (root: its
# clock buffer's input). Each round is an incremental global route.
#
# The ECO's first round runs the same rules once more on the extracted
# parasitics of the routed top (mode eco, eco.tcl): its pads are legalized
# and routed with the ECO's other edits.

namespace eval ::kolda_grt_balance {
    variable window 12.0
    variable rounds 6
    variable pad_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    # first guesses of a buffer's delay at the slow corner; read back after
    # each round
    variable step_delay {BUFx4_ASAP7_75t_L 22.0 BUFx2_ASAP7_75t_L 15.0}
    variable pads 0
    variable prefix clk_grt_pad
}

# the branch's root name for a sink pin: the first clock gate, trunk tap or
# SRAM buffer above it; "" for none
proc ::kolda_grt_balance::root_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list $name $name/CLK]
        }
        if {[regexp {^clk_tap_\d+_\d+_regs} $name] || [regexp {^sram_clkbuf_\d+$} $name]} {
            return [list $name $name/A]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# {root {pin ROOT_PIN times ARRIVALS}} for clk at the slow corner, in ps
proc ::kolda_grt_balance::branches {} {
    set block [ord::get_db_block]
    set found {}
    set pins {}
    set times {}
    set sinks {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend sinks [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
    # the SRAMs' clock pins, which are macro pins and no registers, below
    # their clock buffers
    foreach inst [$block getInsts] {
        if {![regexp {^sram_clkbuf_\d+$} [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set sram [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$sram getMaster] isBlock]} {
                continue
            }
            set vertex [lindex [[sta::find_pin "[$sram getName]/[[$iterm getMTerm] getName]"] vertices] 0]
            set arrival [::clock_arrival::at_vertex $vertex rise]
            if {![dict exists $arrival clk slow]} {
                error "grt_balance: no clk arrival at [$sram getName]/[[$iterm getMTerm] getName]"
            }
            lappend sinks $iterm [sta::time_sta_ui [dict get $arrival clk slow]]
        }
    }
    foreach {iterm time} $sinks {
        set root [root_of $iterm]
        if {$root eq ""} {
            continue
        }
        lassign $root name root_pin
        dict set pins $name $root_pin
        dict lappend times $name $time
    }
    dict for {name root_pin} $pins {
        dict set found $name [list pin $root_pin times [dict get $times $name]]
    }
    return $found
}

proc ::kolda_grt_balance::means {found} {
    set means {}
    dict for {name entry} $found {
        set times [dict get $entry times]
        dict set means $name [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
    return $means
}

proc ::kolda_grt_balance::slice_registers {insertion} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "kolda_slice"} {
            continue
        }
        set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $arrival clk slow]} {
            error "grt_balance: no clk arrival at [$inst getName]/clk"
        }
        dict set arrivals [$inst getName] [expr {[sta::time_sta_ui [dict get $arrival clk slow]] + $insertion}]
    }
    return $arrivals
}

# pads of the given count and cell ahead of a root pin, at its instance
proc ::kolda_grt_balance::pad {root_pin cell count} {
    variable pads
    variable prefix
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $root_pin /] 0]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [list $root_pin] \
            -location [list [dbu_um $x] [dbu_um $y]] -buffer_name ${prefix}_$pads -net_name ${prefix}_$pads
        incr pads
    }
}

# A round's new pads legalized and routed globally (grt), or left to the
# ECO's own legalization and route, with the resizer's estimates of the new
# nets meanwhile (eco)
# the pads for a branch short of its target: large buffers while the
# shortfall reads more than one, then a small one
proc ::kolda_grt_balance::pads_for {short} {
    variable step_delay
    variable pad_cells
    set cell [lindex $pad_cells [expr {$short > [dict get $step_delay BUFx4_ASAP7_75t_L] ? 0 : 1}]]
    return [list $cell [expr {max(1, int(floor($short / [dict get $step_delay $cell])))}]]
}

# each pad cell's delay read back: the mean gain of the branches it padded
proc ::kolda_grt_balance::learn {pending means} {
    variable step_delay
    set gained {}
    set buffers {}
    dict for {name entry} $pending {
        lassign $entry before count cell
        if {![dict exists $gained $cell]} {
            dict set gained $cell 0.0
        }
        dict set gained $cell [expr {[dict get $gained $cell] + [dict get $means $name] - $before}]
        dict incr buffers $cell $count
    }
    dict for {cell count} $buffers {
        dict set step_delay $cell [expr {max(5.0, [dict get $gained $cell] / $count)}]
    }
}

proc ::kolda_grt_balance::reroute {mode} {
    if {$mode eq "grt"} {
        detailed_placement
        ::kolda_global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
}

proc ::kolda_grt_balance::start_round {mode} {
    if {$mode eq "grt"} {
        ::kolda_global_route -start_incremental
    }
}

# mode grt: in the global route stage, on the global route's parasitics;
# mode eco: in the ECO's edit session, on the extracted parasitics that it
# has read, inside its incremental route
proc ::kolda_grt_balance::run {{mode grt}} {
    variable window
    variable rounds
    variable pad_cells
    variable step_delay
    variable pads
    variable prefix
    set prefix clk_${mode}_pad
    uplevel #0 [list source /opt/signoff/sdc.tcl]
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    # insert_buffer legalizes each new buffer in the incremental route's
    # mode, which needs the detailed placer's grid: without this first
    # detailed_placement it stopped on a division by zero (pointOffMacro).
    # In the ECO every cell is locked for it, so that no routed cell moves.
    if {$mode eq "grt"} {
        estimate_parasitics -global_routing
        detailed_placement
    } else {
        # eco_util.tcl, which the ECO's session has sourced
        kolda_eco_placer_grid [ord::get_db_block]
    }
    set channel [open $::env(KOLDA_SLICE_VIEWS)/kolda_slice_slow.insertion]
    set insertion [string trim [read $channel]]
    close $channel

    set found [branches]
    set means [means $found]
    set slices [slice_registers $insertion]
    set latest_slice [tcl::mathfunc::max {*}[dict values $slices]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set target [expr {max($latest - $window / 2, $latest_slice)}]
    utl::report [format "${mode}_balance: %d branches, means %.1f to %.1f ps, spine registers %.1f ps, slices' registers %.1f to %.1f ps, target %.1f ps" \
        [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest [mean_clock_arrival clk slow] \
        [tcl::mathfunc::min {*}[dict values $slices]] $latest_slice $target]
    for {set round 0} {$round < $rounds} {incr round} {
        set pending {}
        start_round $mode
        set short_of {}
        dict for {name mean} $means {
            if {$target - $mean > $window / 2} {
                dict set short_of $name [expr {$target - $mean}]
            }
        }
        dict for {name short} $short_of {
            lassign [pads_for $short] cell count
            pad [dict get $found $name pin] $cell $count
            dict set pending $name [list [dict get $means $name] $count $cell]
        }
        reroute $mode
        if {[dict size $pending] == 0} {
            break
        }
        set found [branches]
        set means [means $found]
        learn $pending $means
        utl::report [format "${mode}_balance: round %d, %d branches padded, means %.1f to %.1f ps, %s" $round \
            [dict size $pending] [tcl::mathfunc::min {*}[dict values $means]] \
            [tcl::mathfunc::max {*}[dict values $means]] $step_delay]
    }

    # slices that lead the spine's registers
    set spine [mean_clock_arrival clk slow]
    set slice_pads 0
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        start_round $mode
        dict for {name registers} [slice_registers $insertion] {
            set lead [expr {$spine - $registers}]
            set cell [lindex $pad_cells [expr {$lead > [dict get $step_delay BUFx4_ASAP7_75t_L] ? 0 : 1}]]
            set count [expr {max(0, int(round(($lead - 2.0) / [dict get $step_delay $cell])))}]
            if {$count > 0} {
                # the slice's own buffer drives its clock pin
                set buffer [[[[[[ord::get_db_block] findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
                pad [$buffer getName]/A $cell $count
                incr added $count
            }
        }
        reroute $mode
        incr slice_pads $added
        if {$added == 0} {
            break
        }
        set spine [mean_clock_arrival clk slow]
    }
    set means [means [branches]]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    dict for {name registers} [slice_registers $insertion] {
        utl::report [format "${mode}_balance: %s registers at %.1f ps, spine registers at %.1f ps" $name $registers $spine]
    }
    utl::report [format "${mode}_balance: %d pads in all, %d ahead of the slices; branch spread %.1f ps" \
        $pads $slice_pads $spread]
}
