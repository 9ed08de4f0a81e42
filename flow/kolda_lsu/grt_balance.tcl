# The clock branches balanced again on the global route's parasitics.
#
# The tree step balances the branches' mean register arrivals and matches the
# slices to the spine on placement parasitics (post_cts.tcl). On the routed
# fourth top the spread of the branch means grew from 23.7 to 80.3 ps and the
# spine fell 42.9 ps behind the slices at the slow corner, from the wires
# that the estimate did not see (runs/kolda_lsu_eco_4.rst). Here the same
# rules run again on the global route's parasitics, at the slow and the fast
# corner together:
#   - every branch short of its target at either corner gets the buffers at
#     its root that bring it nearest the target at both; the target of a
#     corner is 6 ps under its latest branch, or its latest slice's registers
#     where those trail the spine;
#   - a slice whose registers lead the spine's mean gets buffers ahead of its
#     pin buffer.
# A branch is a clock gate's registers (root: the gate's CLK pin), a trunk
# tap's free registers (root: the tap buffer's input) or an SRAM (root: its
# clock buffer's input). Each round is an incremental global route.
#
# It runs twice in the global route stage (pre_grt.tcl): right after the
# first global route, ahead of the flow's repair, and again at the stage's
# end, because the repair's incremental routes route some clock nets anew
# (run kolda_lsu_grt_balance_probe: six branches fell by 5 to 28 ps). The
# second pass measures the routes that the stage keeps, and its last reading
# comes after its own last route.
#
# The ECO's first round runs the same rules once more on the extracted
# parasitics of the routed top (mode eco, eco.tcl): its pads are legalized
# and routed with the ECO's other edits.

namespace eval ::kolda_grt_balance {
    variable window 12.0
    variable rounds 6
    variable corners {slow fast}
    variable pad_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    # first guesses of a buffer's delay at each corner; read back after each
    # round
    variable step_delay {
        BUFx4_ASAP7_75t_L {slow 22.0 fast 14.0}
        BUFx2_ASAP7_75t_L {slow 15.0 fast 9.5}
    }
    variable largest_count 8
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

# {corner ps} of a pin's clk arrival at every balanced corner
proc ::kolda_grt_balance::pin_times {name} {
    variable corners
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    set times {}
    foreach corner $corners {
        if {![dict exists $arrival clk $corner]} {
            error "grt_balance: no clk arrival at $name at the $corner corner ($arrival)"
        }
        dict set times $corner [sta::time_sta_ui [dict get $arrival clk $corner]]
    }
    return $times
}

# {root {pin ROOT_PIN times {{corner ps} ...}}} for clk
proc ::kolda_grt_balance::branches {} {
    variable corners
    set block [ord::get_db_block]
    set found {}
    set pins {}
    set times {}
    set sinks {}
    dict for {pin sink_corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set sink_times {}
        foreach corner $corners {
            if {![dict exists $sink_corners $corner]} {
                error "grt_balance: no $corner arrival at [sta::get_full_name $pin]"
            }
            dict set sink_times $corner [sta::time_sta_ui [dict get $sink_corners $corner]]
        }
        # the scan lock-up latches stand apart from the branches' registers,
        # as in the clock report
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend sinks $iterm $sink_times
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
            lappend sinks $iterm [pin_times "[$sram getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach {iterm sink_times} $sinks {
        set root [root_of $iterm]
        if {$root eq ""} {
            continue
        }
        lassign $root name root_pin
        dict set pins $name $root_pin
        dict lappend times $name $sink_times
    }
    dict for {name root_pin} $pins {
        dict set found $name [list pin $root_pin times [dict get $times $name]]
    }
    return $found
}

# {branch {corner mean}}
proc ::kolda_grt_balance::means {found} {
    variable corners
    set means {}
    dict for {name entry} $found {
        set times [dict get $entry times]
        foreach corner $corners {
            set sum 0.0
            foreach sink $times {
                set sum [expr {$sum + [dict get $sink $corner]}]
            }
            dict set means $name $corner [expr {$sum / [llength $times]}]
        }
    }
    return $means
}

# the least and the greatest of {name {corner ps}} at a corner
proc ::kolda_grt_balance::extent {values corner} {
    set all [lmap {name times} $values {dict get $times $corner}]
    return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# {slice {corner ps}}: the slice's clk pin arrival plus its stated insertion
proc ::kolda_grt_balance::slice_registers {insertion} {
    variable corners
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "kolda_slice"} {
            continue
        }
        set times [pin_times "[$inst getName]/clk"]
        foreach corner $corners {
            dict set arrivals [$inst getName] $corner [expr {[dict get $times $corner] + [dict get $insertion $corner]}]
        }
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

# The pads for a branch short of its target by {corner ps}: the large and
# small buffers whose delays leave the largest miss over the corners least,
# as {{cell count} ...}; none where no pad brings it nearer. With a limit,
# no pad set may pass the target by more than that at any corner.
proc ::kolda_grt_balance::pads_for {short {limit ""}} {
    variable corners
    variable step_delay
    variable pad_cells
    variable largest_count
    lassign $pad_cells large small
    set best {}
    set best_miss [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $short $corner])}}]]
    for {set larges 0} {$larges <= $largest_count} {incr larges} {
        for {set smalls 0} {$smalls <= 1} {incr smalls} {
            set miss 0.0
            set over 0.0
            foreach corner $corners {
                set delay [expr {$larges * [dict get $step_delay $large $corner] + $smalls * [dict get $step_delay $small $corner]}]
                set miss [expr {max($miss, abs([dict get $short $corner] - $delay))}]
                set over [expr {max($over, $delay - [dict get $short $corner])}]
            }
            if {$limit ne "" && $over > $limit} {
                continue
            }
            if {$miss < $best_miss - 0.5} {
                set best_miss $miss
                set best [list [list $large $larges] [list $small $smalls]]
            }
        }
    }
    return $best
}

# each pad cell's delay read back at each corner: the mean gain of the
# branches it alone padded
proc ::kolda_grt_balance::learn {pending means} {
    variable corners
    variable step_delay
    set gained {}
    set buffers {}
    dict for {name entry} $pending {
        lassign $entry before cells
        set used {}
        foreach item $cells {
            if {[lindex $item 1] > 0} {
                lappend used $item
            }
        }
        if {[llength $used] != 1} {
            continue
        }
        lassign [lindex $used 0] cell count
        foreach corner $corners {
            if {![dict exists $gained $cell $corner]} {
                dict set gained $cell $corner 0.0
            }
            dict set gained $cell $corner [expr {[dict get $gained $cell $corner] \
                + [dict get $means $name $corner] - [dict get $before $corner]}]
        }
        dict incr buffers $cell $count
    }
    dict for {cell count} $buffers {
        foreach corner $corners {
            dict set step_delay $cell $corner [expr {max(3.0, [dict get $gained $cell $corner] / $count)}]
        }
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

proc ::kolda_grt_balance::spine_means {} {
    variable corners
    set spine {}
    foreach corner $corners {
        dict set spine $corner [mean_clock_arrival clk $corner]
    }
    return $spine
}

proc ::kolda_grt_balance::summary {means} {
    variable corners
    set words {}
    foreach corner $corners {
        lassign [extent $means $corner] low high
        lappend words [format "%s %.1f to %.1f ps (spread %.1f)" $corner $low $high [expr {$high - $low}]]
    }
    return [join $words ", "]
}

# the branch means and the slices against the spine, as they stand
proc ::kolda_grt_balance::measure {tag} {
    variable corners
    uplevel #0 [list source $::env(KOLDA_FLOW)/common/insertion.tcl]
    set insertion {}
    foreach corner $corners {
        dict set insertion $corner [slice_insertion $corner]
    }
    set spine [spine_means]
    dict for {name registers} [slice_registers $insertion] {
        utl::report [format "%s: %s registers at %s ps, spine registers at %s ps" $tag $name \
            [join [lmap corner $corners {format "%.1f" [dict get $registers $corner]}] " / "] \
            [join [lmap corner $corners {format "%.1f" [dict get $spine $corner]}] " / "]]
    }
    utl::report "$tag: [summary [means [branches]]]"
}

# mode grt: in the global route stage, on the global route's parasitics
# (label first after the first route, final at the stage's end); mode eco:
# in the ECO's edit session, on the extracted parasitics that it has read,
# inside its incremental route
proc ::kolda_grt_balance::run {{mode grt} {label first}} {
    variable window
    variable rounds
    variable corners
    variable pad_cells
    variable step_delay
    variable pads
    variable prefix
    set prefix clk_${mode}_pad
    if {$mode eq "grt" && $label ne "first"} {
        set prefix clk_grt_${label}_pad
        set pads 0
    }
    set tag ${mode}_balance
    if {$mode eq "grt"} {
        set tag grt_balance_$label
    }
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
    uplevel #0 [list source $::env(KOLDA_FLOW)/common/insertion.tcl]
    set insertion {}
    foreach corner $corners {
        dict set insertion $corner [slice_insertion $corner]
    }

    set found [branches]
    set means [means $found]
    set slices [slice_registers $insertion]
    set spine [spine_means]
    set target {}
    foreach corner $corners {
        lassign [extent $means $corner] low latest
        lassign [extent $slices $corner] first_slice latest_slice
        dict set target $corner [expr {max($latest - $window / 2, $latest_slice)}]
        utl::report [format "%s: %s corner, %d branches, means %.1f to %.1f ps, spine registers %.1f ps, slices' registers %.1f to %.1f ps, target %.1f ps" \
            $tag $corner [dict size $means] $low $latest [dict get $spine $corner] $first_slice $latest_slice [dict get $target $corner]]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set pending {}
        start_round $mode
        dict for {name mean} $means {
            set short {}
            set beyond 0
            foreach corner $corners {
                dict set short $corner [expr {[dict get $target $corner] - [dict get $mean $corner]}]
                if {[dict get $short $corner] > $window / 2} {
                    set beyond 1
                }
            }
            if {!$beyond} {
                continue
            }
            set cells [pads_for $short]
            if {![llength $cells]} {
                continue
            }
            foreach item $cells {
                lassign $item cell count
                if {$count > 0} {
                    pad [dict get $found $name pin] $cell $count
                }
            }
            dict set pending $name [list $mean $cells]
        }
        reroute $mode
        if {[dict size $pending] == 0} {
            break
        }
        set found [branches]
        set means [means $found]
        learn $pending $means
        set delays [lmap cell $pad_cells {format "%s %s ps" $cell \
            [join [lmap corner $corners {format %.1f [dict get $step_delay $cell $corner]}] " / "]}]
        utl::report [format "%s: round %d, %d branches padded, %s, pad delays %s" $tag $round \
            [dict size $pending] [summary $means] [join $delays ", "]]
    }

    # Slices whose registers lead the spine's, each padded short of the
    # spine rather than past it, since a slice past the spine raises every
    # branch's target: on run kolda_lsu_settle_1 a pad took u_slice0 20.2 ps
    # past the spine at the slow corner.
    set spine [spine_means]
    set slice_pads 0
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        start_round $mode
        dict for {name registers} [slice_registers $insertion] {
            set lead {}
            foreach corner $corners {
                dict set lead $corner [expr {[dict get $spine $corner] - [dict get $registers $corner]}]
            }
            if {[tcl::mathfunc::max {*}[dict values $lead]] <= 2.0} {
                continue
            }
            # the slice's own buffer drives its clock pin
            set buffer [[[[[[ord::get_db_block] findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
            foreach item [pads_for $lead 2.0] {
                lassign $item cell count
                if {$count > 0} {
                    pad [$buffer getName]/A $cell $count
                    incr added $count
                }
            }
        }
        reroute $mode
        incr slice_pads $added
        if {$added == 0} {
            break
        }
        set spine [spine_means]
    }
    set means [means [branches]]
    set spine [spine_means]
    dict for {name registers} [slice_registers $insertion] {
        utl::report [format "%s: %s registers at %s ps, spine registers at %s ps" $tag $name \
            [join [lmap corner $corners {format "%.1f" [dict get $registers $corner]}] " / "] \
            [join [lmap corner $corners {format "%.1f" [dict get $spine $corner]}] " / "]]
    }
    utl::report [format "%s: %d pads in all, %d ahead of the slices; %s" $tag $pads $slice_pads [summary $means]]
}
