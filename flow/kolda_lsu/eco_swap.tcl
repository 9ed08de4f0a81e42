# The ECO's closing step: SLVT twins on the last round's routed top, and a
# repeater where a twin is not enough. A twin has the same footprint and pins
# as the cell it replaces, so no cell or wire moves and the round's
# extraction stays exact; only a repeater needs the router.
# The routed rounds stop where their router leaves them, and their repairs
# judge changed nets on estimates, so the last round's top can still miss
# sign-off by a few picoseconds of setup, or of clock slew at the typical
# corner, which no round times.
#
# Reads the base round's 6_final.odb with its extraction at the slow and
# fast corners, and writes this variant's 6_1_fill.odb, from which the flow's
# final report and GDS follow:
# - the driver of each clock pin that the typical corner's session
#   (eco_clock_slew.tcl) lists over its threshold takes its twin, where the
#   driver is a buffer, an inverter or a clock gate;
# - each cell on a path within the setup guard at the slow corner, in the
#   functional and the shift constraints, takes its twin, for up to four
#   rounds (sequential cells, clock gates, latches and the kit's delay cells
#   keep theirs).
# A swap that takes the worst hold slack of the loaded mode below the hold
# guard, and below what it was, is taken back.
# The list of swaps goes to eco_swap.txt. A path still within the setup guard
# then gets a repeater on its slowest wire (see "Repeaters" below), and a
# top-side load of a slice output whose hold requirement lies past the
# slice's output hold gets delay cells (slice_output_hold.tcl); where either
# is added, the database goes to the router (eco_edited.odb) instead.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/eco_util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KOLDA_ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    kolda_eco_read_spef $corner $::env(KOLDA_ECO_BASE)/6_final.spef
}

# The guards cover the difference between the flow's extraction and
# sign-off's, which read the same slack to 0.04 ps on run clean_build_1.
set setup_guard $::env(KOLDA_SWAP_SETUP_GUARD)
set hold_guard $::env(KOLDA_SWAP_HOLD_GUARD)
set rounds 4

proc kolda_swap_mode {mode} {
    set ::clock_tree_built 1
    set ::sdc_mode $mode
    read_sdc $::env(KOLDA_SDC)
    set_propagated_clock [all_clocks]
}

# A clock driver (clock 1) may be a clock gate; a cell on a data path may not.
proc kolda_swap_twin {cell {clock 0}} {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|HB|TIE|TAP|FILL|DECAP)} $master] || (!$clock && [string match ICG* $master])} {
        return ""
    }
    set cells [get_lib_cells -quiet */$twin]
    if {[llength $cells] == 0} {
        error "eco_swap: no SLVT twin $twin for [get_full_name $cell]"
    }
    return [lindex $cells 0]
}

set swaps {}
# A swap that leaves the loaded mode's worst hold slack below the hold guard,
# and below what it was before the swap, is taken back.
proc kolda_swap {cell reason {clock 0}} {
    set twin [kolda_swap_twin $cell $clock]
    if {$twin eq ""} {
        return 0
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set hold_before [worst_slack -min]
    replace_cell $cell $twin
    set hold_after [worst_slack -min]
    if {$hold_after < $::hold_guard && $hold_after < $hold_before} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        utl::report [format "eco_swap: %s %s kept (%s): its twin took hold from %.1f to %.1f ps" \
            $name $master $reason $hold_before $hold_after]
        return 0
    }
    utl::report "eco_swap: $name $master to [get_name $twin] ($reason)"
    lappend ::swaps [list $name [get_name $twin]]
    return 1
}

kolda_swap_mode func
foreach corner $::env(CORNERS) {
    kolda_eco_timing "before swap func" $corner
}

# clock pins over the threshold at the typical corner
set clock_swaps 0
set list $::env(KOLDA_CLOCK_SLEW_LIST)
if {![file exists $list]} {
    error "eco_swap: no clock slew list $list"
}
set channel [open $list]
set drivers [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line pin slew driver master
    if {$driver eq "-"} {
        utl::report "eco_swap: clock pin $pin at $slew ps has no single driver; left"
        continue
    }
    if {![dict exists $drivers $driver] || $slew > [dict get $drivers $driver]} {
        dict set drivers $driver $slew
    }
}
close $channel
dict for {driver slew} $drivers {
    set cell [get_cells $driver]
    if {![regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
        utl::report "eco_swap: clock driver $driver ([get_property $cell ref_name]) is no buffer, inverter or clock gate; left"
        continue
    }
    if {[kolda_swap_twin $cell 1] eq ""} {
        utl::report "eco_swap: clock driver $driver ([get_property $cell ref_name]) has no twin; left"
    } elseif {[kolda_swap $cell "clock slew $slew ps at the typical corner" 1]} {
        incr clock_swaps
    }
}
utl::report "eco_swap: $clock_swaps clock drivers swapped"

# setup at the slow corner, in each mode
set setup_swaps 0
set tried [dict create]
foreach mode {func shift} {
    kolda_swap_mode $mode
    for {set round 1} {$round <= $rounds} {incr round} {
        # The paths' cells are gathered first: a swap updates the timing,
        # which leaves the paths found before it invalid.
        set short {}
        foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $setup_guard] {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} {
                    lappend cells [get_full_name [get_cells -of_objects $pin]]
                }
            }
            lappend short [list [get_full_name [get_property $path endpoint]] $cells]
        }
        set changed 0
        foreach entry $short {
            lassign $entry end cells
            foreach name [lsort -unique $cells] {
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                incr changed [kolda_swap [get_cells $name] "setup at $end, $mode"]
            }
        }
        set short [llength $short]
        utl::report "eco_swap: $mode round $round: $short endpoints within $setup_guard ps, $changed cells swapped"
        incr setup_swaps $changed
        if {$changed == 0} {
            break
        }
    }
}
utl::report "eco_swap: $setup_swaps cells swapped for setup"

foreach mode {shift func} {
    kolda_swap_mode $mode
    foreach corner $::env(CORNERS) {
        kolda_eco_timing "swapped $mode" $corner
    }
}

set channel [open $::env(RESULTS_DIR)/eco_swap.txt w]
foreach swap $::swaps {
    puts $channel $swap
}
close $channel
utl::report "eco_swap: [llength $::swaps] cells swapped in all"

# Repeaters. A path still within the setup guard in the functional mode gets
# a repeater on its slowest wire, where that wire spends at least
# KOLDA_SWAP_REPEATER_DELAY ps between a driver and a load at least
# KOLDA_SWAP_REPEATER_SPAN um apart: a BUFx6f SLVT buffer at the midpoint,
# driving that load alone. Only then does the step need the router: the new
# cells are legalized with every other cell locked, the two nets' wires are
# removed, and eco_route.tcl routes them from the incremental global route
# written here (eco_edited.odb, eco_nets.txt), as in the routed rounds.
set wires [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_guard] {
    set end [get_full_name [get_property $path endpoint]]
    set worst 0.0
    set worst_pair {}
    set driver ""
    set driver_arrival 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set driver [get_full_name $pin]
            set driver_arrival $arrival
        } elseif {$driver ne "" && [get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            if {$arrival - $driver_arrival > $worst} {
                set worst [expr {$arrival - $driver_arrival}]
                set worst_pair [list $driver [get_full_name $pin]]
            }
            set driver ""
        }
    }
    if {$worst_pair ne "" && ![dict exists $wires $worst_pair]} {
        dict set wires $worst_pair [list $end $worst [get_property $path slack]]
    }
}
set block [ord::get_db_block]
set repeaters {}
dict for {pair entry} $wires {
    lassign $pair driver load
    lassign $entry end delay slack
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]
    lassign [kolda_eco_centre $driver_inst] x0 y0
    lassign [kolda_eco_centre $load_inst] x1 y1
    set span [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$delay < $::env(KOLDA_SWAP_REPEATER_DELAY) || $span < $::env(KOLDA_SWAP_REPEATER_SPAN)} {
        utl::report [format "eco_swap: %s at %.1f ps: slowest wire %s to %s, %.1f ps over %.1f um; no repeater, left" \
            $end $slack $driver $load $delay $span]
        continue
    }
    lappend repeaters [list $driver $load [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $end $slack $delay $span]
}

# Slice outputs whose top-side loads ask for hold past the slice's output
# hold (slice_output_hold.tcl): counted here, given delay cells below with
# the repeaters.
source $::env(KOLDA_FLOW)/common/insertion.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/slice_output_hold.tcl
set output_limit $::env(KOLDA_SWAP_OUTPUT_HOLD_LIMIT)
set output_cells $::env(KOLDA_SWAP_OUTPUT_HOLD_CELLS)
set output_modes {func rsp_data* shift scan_out*}
set output_over 0
foreach {mode patterns} $output_modes {
    kolda_swap_mode $mode
    incr output_over [kolda_slice_output_summary "before, $mode" $patterns $output_limit]
}
kolda_swap_mode func

if {[llength $repeaters] == 0 && $output_over == 0} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    return
}

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
kolda_eco_placer_grid $block
set touched {}
set index 0
foreach entry $repeaters {
    lassign $entry driver load x y end slack delay span
    set name eco_repeater_$index
    lappend touched [get_full_name [get_nets -of_objects [get_pins $load]]] $name
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins $load] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    if {[llength [$block getInsts]] != $before + 1} {
        error "eco_swap: no repeater inserted ahead of $load"
    }
    utl::report [format "eco_swap: %s at %.1f ps: repeater %s ahead of %s, on the wire from %s (%.1f ps over %.1f um)" \
        $end $slack $name $load $driver $delay $span]
    incr index
}
utl::report "eco_swap: $index repeaters"

set output_added {}
foreach {mode patterns} $output_modes {
    kolda_swap_mode $mode
    lappend output_added {*}[kolda_slice_output_hold $patterns HB4xp67_ASAP7_75t_L $output_limit $output_cells]
    kolda_slice_output_summary "after, $mode" $patterns $output_limit
}
utl::report "eco_swap: [llength $output_added] delay cells on slice outputs"
kolda_swap_mode func
foreach corner $::env(CORNERS) {
    kolda_eco_timing "slice outputs held func" $corner
}

# only the repeaters and the delay cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
                lappend touched [$net getName]
            }
        }
    }
}
set touched [lsort -unique $touched]
utl::report "eco_swap: [llength $touched] nets changed, wires of [kolda_eco_destroy_wires $block $touched] destroyed"
if {[catch {global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_swap.rpt} message]} {
    puts $::errorInfo
    error "eco_swap: incremental global route stopped: $message"
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
        error "eco_swap: no global route for $name"
    }
}
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join $touched "\n"]
close $channel
write_db $::env(RESULTS_DIR)/eco_edited.odb
