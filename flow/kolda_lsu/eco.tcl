source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/eco_util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KOLDA_ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# fillers out, global router following the edits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair estimates each net that it changes from the source set here, and
# without one such a net gets no wire at all (EST-0027). Every net is
# therefore estimated from its global route first, and the extracted
# parasitics then replace those estimates for the nets as they stand. On a
# database that an ECO round has already edited, repair stopped on a net that
# the round had routed again (RSZ-0074: its global route found to reach 1 of
# its pins), so a later round (KOLDA_ECO_ESTIMATE=placement) estimates from
# placement instead.
if {[env_var_equals KOLDA_ECO_ESTIMATE placement]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# sign-off's parasitics where they belong to this very database
set parasitics $::env(KOLDA_ECO_BASE)/6_final.spef
if {[env_var_exists_and_non_empty KOLDA_ECO_SPEF]} {
    set signoff_layout [file dirname $::env(KOLDA_ECO_SPEF)]/layout/final.odb
    if {[file exists $::env(KOLDA_ECO_SPEF)/SS.spef] && [file exists $::env(KOLDA_ECO_SPEF)/FF.spef]
            && [file exists $signoff_layout]
            && ![catch {exec cmp -s $signoff_layout $::env(KOLDA_ECO_BASE)/6_final.odb}]} {
        set parasitics $::env(KOLDA_ECO_SPEF)
    }
}
foreach corner $::env(CORNERS) {
    kolda_eco_read_spef $corner $parasitics
}

# The flow SDC in the functional mode. Its port budgets follow the tree's
# mean arrival, which the SDC measures only once the tree is marked built.
set ::clock_tree_built 1
set sdc_mode func
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
source $::env(KOLDA_FLOW)/kolda_lsu/delay_cells.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/scan_hold.tcl

foreach corner $::env(CORNERS) {
    kolda_eco_timing "before func" $corner
}

# connections and cells before the edits
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc kolda_eco_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
set old_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET}} {
        dict set old_nets [$net getName] [kolda_eco_pins $net]
    }
}

# The clock branches balanced once more, on the extracted parasitics read
# above (KOLDA_ECO_BALANCE=1, the first round). The tree step balanced them
# on placement estimates and the global route step on its own estimates
# (grt_balance.tcl), and the routed wires still move the branch means. The
# pads are new cells here: they are legalized and routed with the repairs'
# cells, and their roots' nets are routed again.
if {[env_var_equals KOLDA_ECO_BALANCE 1]} {
    source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
    source $::env(KOLDA_FLOW)/kolda_lsu/grt_balance.tcl
    ::kolda_grt_balance::run eco
    foreach corner $::env(CORNERS) {
        kolda_eco_timing "balanced func" $corner
    }
}

# Nets whose wire, more than their driver, leaves loads over the slew limit
# (KOLDA_ECO_LAST=1, the last round). On run kolda_lsu_balance one scan
# enable net of 73 loads over 13.5 by 25 um stayed over the limit at 18 pins
# (up to 0.334 ns at the slow corner) after two rounds had sized its driver
# up twice, from BUFx6f to BUFx10: the driver's own slew was 0.133 ns, and
# repair_design, which judges a net's new buffering on estimated wires, left
# it as it was. Each such net of 8 loads or more is cut in two: the half of
# its loads farthest from the driver goes to a new buffer at their centroid,
# of the driver's threshold voltage. The buffers are new cells, legalized and
# routed with the repairs' cells.
if {[env_var_equals KOLDA_ECO_LAST 1]} {
    kolda_eco_placer_grid $block
    set split_nets [dict create]
    foreach violator [kolda_eco_slew_violators] {
        lassign $violator name kind pin slack
        if {$kind ne "pin" || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        dict set split_nets [get_full_name $net] $net
    }
    set splits 0
    dict for {net_name net} $split_nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $driver] != 1 || [llength $ports] > 0 || [llength $loads] < 8} {
            utl::report "eco: slew net $net_name ([llength $driver] drivers, [llength $loads] loads, [llength $ports] ports) not split"
            continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [kolda_eco_centre $driver_inst] driver_x driver_y
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$driver_inst getMaster] getName] -> vt]} {
            set vt L
        }
        set by_distance {}
        foreach load $loads {
            lassign [kolda_eco_centre [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
            lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
        }
        set by_distance [lsort -real -index 0 $by_distance]
        set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
        set sum_x 0
        set sum_y 0
        set far_pins {}
        foreach entry $far {
            lassign $entry distance x y load
            incr sum_x $x
            incr sum_y $y
            lappend far_pins $load
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        set name eco_split_$splits
        set before [llength [$block getInsts]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$vt -load_pins $far_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
        if {[llength [$block getInsts]] != $before + 1} {
            error "eco: no buffer inserted on slew net $net_name"
        }
        utl::report [format "eco: slew net %s split, %d of %d loads to %s at (%.1f, %.1f) um" \
            $net_name [llength $far] [llength $loads] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr splits
    }
    utl::report "eco: $splits slew nets split"
}

# Clock leaves. Sign-off bounds the clock slew at the typical corner (60 ps);
# this session loads the slow and fast corners, where the slow corner's slew
# reads about 10% above the typical one (67.8 against 61.8 ps at the fourth
# routed top's worst clock pin). Each clock buffer whose sinks see more than
# 60 ps at the slow corner (KOLDA_ECO_CLOCK_SLEW) takes the next larger
# buffer, with its threshold voltage kept. They are found here and replaced
# after the repairs: a cell replaced outside repair leaves the parasitics
# estimator in a state that repair and estimation refuse (EST-0104).
# A resized leaf's parent net is routed again, and the router need not give
# it its old wire: in the ECO's first round on the fourth top the net that
# feeds the leaves of u_request_buffer.g_queue[0]'s gate came out 17 ps
# slower to one leaf, which put 14 request inputs under hold by up to
# 12.2 ps at the fast corner (run kolda_lsu_eco_5). A later round therefore
# takes only the leaves over 66 ps at the slow corner, where the typical
# corner's bar lies.
set clock_slew_limit 60.0
if {[env_var_exists_and_non_empty KOLDA_ECO_CLOCK_SLEW]} {
    set clock_slew_limit $::env(KOLDA_ECO_CLOCK_SLEW)
}
set larger {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4 BUFx4f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
    BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> size vt]} {
        utl::report "eco: clock pin [get_full_name $pin] at [format %.1f $slew] ps behind [get_property $inst ref_name], not a buffer; left"
        continue
    }
    dict set leaves $name [list $size $vt $slew]
}

# slew and load
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup by threshold swaps, sizing, pin swaps, buffering and gate cloning.
# The worst paths of the fourth routed top end at clock gate enables that fan
# out to 30 gates through one buffer (review R14), which only buffering
# mends. Changed nets are estimated from their global route, which read
# setup better than extraction did on the third top, hence the margin.
# No gate is copied, since a copy of a clock gate would be a clock branch
# without the tree step's scan lock-up latches (scan_lockup.tcl).
repair_timing -setup -setup_margin $::env(KOLDA_ECO_SETUP_MARGIN) -repair_tns 100 \
    -sequence "vt_swap,sizeup,swap,buffer" -skip_buffer_removal -skip_last_gasp -skip_gate_cloning

# hold, with the flow's margin, on the kit's delay cells among others
set margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $margin -skip_buffer_removal

foreach corner $::env(CORNERS) {
    kolda_eco_timing "repaired func" $corner
}

# The shift view of hold. In shift mode a scan input has the whole shift
# period for setup, so each scan input still within the margin gets delay
# cells of its own. Other endpoints are the functional mode's.
set sdc_mode shift
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]
kolda_eco_timing "repaired shift" fast
kolda_scan_hold HB4xp67_ASAP7_75t_L 30.0 $margin
kolda_eco_timing "repaired shift" fast

# The last round (KOLDA_ECO_LAST=1) also holds the slices' inputs to the
# slice budgets' minimum (slice_hold.tcl): scan_in here in shift mode, the
# command inputs below in func mode. The margin of 10 ps covers the
# difference between this session's reference (the clk pin's arrival plus the
# slice's stated insertion) and flat timing's (the slice's own register mean),
# which read up to 7.5 ps later on run kolda_lsu_balance's eco_b.
set slice_hold_margin 10.0
if {[env_var_equals KOLDA_ECO_LAST 1]} {
    source $::env(KOLDA_FLOW)/kolda_lsu/slice_hold.tcl
    kolda_slice_hold {scan_in*} HB4xp67_ASAP7_75t_L 30.0 $slice_hold_margin
    kolda_eco_timing "slice inputs held shift" fast
}

# Slew once more: on the fourth top 80 pins were over their slew limit after
# the repairs above.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set sdc_mode func
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]
if {[env_var_equals KOLDA_ECO_LAST 1]} {
    kolda_slice_hold {cmd_* rst_n} HB4xp67_ASAP7_75t_L 30.0 $slice_hold_margin
}
foreach corner $::env(CORNERS) {
    kolda_eco_timing "slew repaired func" $corner
}

# Drivers that still leave a pin over its slew limit. On the fourth top these
# were scan enable buffers with 60 to 70 loads and inverters into long
# wires to the slices' pins, which repair_design left as they were (26 pins
# before the ECO, 22 after its two passes; the cause was not traced). Each
# such buffer or inverter takes the next larger size.
set inverters {INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8
    INVx8 INVx11 INVx11 INVx13}
set drivers [dict create]
foreach violator [kolda_eco_slew_violators] {
    lassign $violator name kind object slack
    set pin [kolda_eco_violator_driver $kind $object]
    if {[llength $pin] != 1} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {![dict exists $drivers [get_full_name $cell]]} {
        dict set drivers [get_full_name $cell] [list $cell $slack]
    }
}
dict for {name entry} $drivers {
    lassign $entry cell slack
    set master [get_property $cell ref_name]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt] && [dict exists $larger $size]} {
        set new [dict get $larger $size]_ASAP7_75t_$vt
    } elseif {[regexp {^(INVx[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt] && [dict exists $inverters $size]} {
        set new [dict get $inverters $size]_ASAP7_75t_$vt
    } else {
        utl::report "eco: slew driver $name ($master, slack $slack) is no buffer or inverter with a larger size; left"
        continue
    }
    replace_cell $cell $new
    utl::report "eco: slew driver $name from $master to $new (slack $slack)"
}

# the clock leaves found at the start
dict for {name entry} $leaves {
    lassign $entry size vt slew
    if {![dict exists $larger $size]} {
        utl::report "eco: clock buffer $name ($size) has no larger buffer; left"
        continue
    }
    set master [dict get $larger $size]_ASAP7_75t_$vt
    replace_cell [get_cells $name] $master
    utl::report "eco: clock buffer $name from $size to $master (slowest sink [format %.1f $slew] ps)"
}

# New and resized cells. A swap to another threshold voltage keeps the
# cell's layout and pins, so such a cell stays where it is with its wires.
proc kolda_eco_footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} footprint
    return $footprint
}
set added 0
set resized 0
set swapped 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $old_cells $name]} {
        incr added
        dict set changed_cells $name 1
    } elseif {[set old_master [lindex [dict get $old_cells $name] 0]] ne $master} {
        if {[kolda_eco_footprint $old_master] eq [kolda_eco_footprint $master]} {
            incr swapped
            dict set old_cells $name [lreplace [dict get $old_cells $name] 0 0 $master]
        } else {
            incr resized
            dict set changed_cells $name 1
        }
    }
}
utl::report "eco: $added cells added, $resized resized, $swapped swapped to another threshold voltage"
set masters [dict create]
dict for {name changed} $changed_cells {
    if {![dict exists $old_cells $name]} {
        dict incr masters [[[$block findInst $name] getMaster] getName]
    }
}
dict for {master count} $masters {
    utl::report "eco: added $count $master"
}

# Only the new and resized cells move. Every other cell is locked for the
# legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed: new nets, nets that gained or lost pins, and the
# nets of every cell that was added, resized or moved.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [kolda_eco_pins $net]} {
        lappend touched $name
    }
}
set placed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]
            && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    lappend placed_cells $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
            lappend touched [$net getName]
        }
    }
}
# Nets that the routed database's own router report names (shorts and
# spacing markers left after its last pass) are routed again as well.
set marked {}
if {[env_var_exists_and_non_empty KOLDA_ECO_BASE_DRC]} {
    if {![file exists $::env(KOLDA_ECO_BASE_DRC)]} {
        error "eco: no router report $::env(KOLDA_ECO_BASE_DRC)"
    }
    set channel [open $::env(KOLDA_ECO_BASE_DRC)]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        lappend marked [string map {\\ ""} $name]
    }
    close $channel
    set marked [lsort -unique $marked]
    utl::report "eco: [llength $marked] nets named in the routed database's router report"
    lappend touched {*}$marked
}
set touched [lsort -unique $touched]
utl::report "eco: [llength $touched] nets changed, wires of [kolda_eco_destroy_wires $block $touched] destroyed"

# congestion allowed, as in the flow's own global route
if {[catch {global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt} message]} {
    puts $::errorInfo
    error "eco: incremental global route stopped: $message"
}

# Repair and the incremental route leave more nets without wires than those
# found above (321 more on the top), and every net without wires is routed.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend touched [$net getName]
        incr unrouted
    }
}
set touched [lsort -unique $touched]
utl::report "eco: $unrouted nets without wires, [llength $touched] nets to route"

set unguided 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
        utl::report "eco: no global route for $name"
    }
}
if {$unguided} {
    error "eco: $unguided changed nets have no global route"
}

set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join $touched "\n"]
close $channel
set channel [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $channel [join $placed_cells "\n"]
close $channel
write_db $::env(RESULTS_DIR)/eco_edited.odb
