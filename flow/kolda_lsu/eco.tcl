# Hold ECO on the routed database.
#
# Reads the base run's 6_final.odb with its extracted parasitics at every
# corner, gives each endpoint that misses the hold margin at the fast corner
# delay cells in front of its own pin, and routes only the nets that changed:
# fillers out, the new cells legalized with every other cell locked, the
# changed nets' wires destroyed, incremental global routing, detailed routing
# and fill. The result is written as the ECO variant's 6_1_fill.odb, from which
# the flow's final report and GDS steps go on.
#
# A scan input (a scan flop's SI, or the scan mux's B1) takes as many cells as
# its slack needs. A functional pin takes only as many as its setup slack at
# the slow corner allows, less a guard; what is left is reported.
#
# KOLDA_ECO_BASE  folder of the routed run (6_final.odb, .sdc, .spef)
# KOLDA_ECO_OUT   folder of the ECO variant's results

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KOLDA_ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(KOLDA_ECO_BASE)/6_final.spef
}
source $::env(KOLDA_FLOW)/kolda_lsu/delay_cells.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/scan_hold.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cell HB4xp67_ASAP7_75t_L
# delay of one cell at the fast corner (hold) and at the slow corner (setup),
# driving a register's data pin
set fast_delay 30.0
set slow_delay 80.0
set setup_guard 20.0
set margin $::env(HOLD_SLACK_MARGIN)

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold endpoints first, then the setup slack of the functional ones: a new
# timing query frees the path ends that find_timing_paths returned.
set found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
    set load [kolda_scan_input $path]
    set scan [expr {$load ne ""}]
    if {!$scan} {
        set load [get_property $path endpoint]
    }
    lappend found [list [get_full_name $load] $scan [get_property $path slack]]
}

# the edits: {load pin name, cell count}
set edits {}
set short {}
foreach entry $found {
    lassign $entry name scan slack
    set needed [expr {int(ceil(($margin - $slack) / $fast_delay))}]
    if {!$scan} {
        set setup [get_property [get_pins $name] slack_max]
        set allowed [expr {int(floor(($setup - $setup_guard) / $slow_delay))}]
        if {$allowed < $needed} {
            lappend short "$name hold [format %.1f $slack] ps, setup [format %.1f $setup] ps"
            set needed [expr {max(0, $allowed)}]
        }
    }
    if {$needed > 0} {
        lappend edits [list $name $needed]
    }
}
utl::report "eco: [llength $edits] pins to delay; [llength $short] get fewer cells than their hold needs"
foreach line $short {
    utl::report "eco: short: $line"
}

if {![llength $edits]} {
    utl::report "eco: nothing to change; the routed database is written as it is"
    write_db $::env(KOLDA_ECO_OUT)/6_1_fill.odb
    write_sdc -no_timestamp $::env(KOLDA_ECO_OUT)/6_1_fill.sdc
    exit
}

# fillers out, incremental global routing opened before the edits
remove_fillers
global_route -start_incremental

set old_insts {}
foreach inst [$block getInsts] {
    lappend old_insts $inst
}
set touched {}
set added 0
foreach edit $edits {
    lassign $edit name count
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set origin [$inst getOrigin]
    set location [list [expr {[lindex $origin 0] / $unit}] [expr {[lindex $origin 1] / $unit}]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend touched [[$iterm getNet] getName]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [list $name] -location $location \
            -buffer_name eco_hold_$added -net_name eco_hold_$added
        incr added
        lappend touched [[$iterm getNet] getName]
    }
}
utl::report "eco: $added delay cells inserted"

# Only the new cells move, with a site kept free on either side: a delay
# cell that abutted a register left the register's D pin without an access
# point for the detailed router (DRT-1231), however often its net was routed
# again.
set_placement_padding -instances [get_cells eco_hold_*] -left 1 -right 1
foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend relock $inst
    }
}
detailed_placement
if {[info exists relock]} {
    foreach inst $relock {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The detailed router stops on a pin that the new cells left without an
# access point (DRT-1231), on nets that were not touched. The nets of the
# cells within 1 um of each new cell in its row are therefore routed again
# too, along their old guides.
set bucket_um 5.0
foreach inst $old_insts {
    set box [$inst getBBox]
    lappend buckets([expr {int([$box xMin] / $unit / $bucket_um)}],[$box yMin]) $inst
}
foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $unit}]
    set high [expr {[$box xMax] + $unit}]
    foreach column [list [expr {int($low / $unit / $bucket_um)}] [expr {int($high / $unit / $bucket_um)}]] {
        if {![info exists buckets($column,[$box yMin])]} {
            continue
        }
        foreach neighbour $buckets($column,[$box yMin]) {
            set other [$neighbour getBBox]
            if {[$other xMax] < $low || [$other xMin] > $high} {
                continue
            }
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    lappend touched [$net getName]
                }
            }
        }
    }
}

proc kolda_destroy_wires {block names} {
    set destroyed 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}
utl::report "eco: wires of [kolda_destroy_wires $block $touched] nets destroyed"
global_route -end_incremental -congestion_report_file $::env(KOLDA_ECO_OUT)/congestion_eco.rpt

# the edited database before detailed routing, for a router run of its own
write_db $::env(KOLDA_ECO_OUT)/eco_edited.odb
if {[info exists ::env(KOLDA_ECO_EDIT_ONLY)]} {
    exit
}

set arguments [list -output_drc $::env(KOLDA_ECO_OUT)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# If the router still stops on a pin without access, that pin's net is routed
# again as well, up to four times. The pin is read from this run's log.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set round 1} {1} {incr round} {
    if {![catch {detailed_route {*}$arguments} message]} {
        break
    }
    set pin ""
    if {[file exists $log]} {
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $channel
    }
    if {$message ne "DRT-1231" || $pin eq "" || $round > 4} {
        error "eco: detailed routing stopped: $message $pin"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $pin, which the router could not reach"
    }
    utl::report "eco: round $round stopped at $pin; its net is routed again"
    kolda_destroy_wires $block [list [[$iterm getNet] getName]]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(KOLDA_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(KOLDA_ECO_OUT)/6_1_fill.sdc
