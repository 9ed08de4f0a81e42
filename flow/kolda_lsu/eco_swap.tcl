# The ECO's closing step: SLVT twins on the last round's routed top. A twin
# has the same footprint and pins as the cell it replaces, so no cell or wire
# moves and the round's extraction stays exact; the step needs no router.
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
# The list of swaps goes to eco_swap.txt.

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
write_db $::env(RESULTS_DIR)/6_1_fill.odb
