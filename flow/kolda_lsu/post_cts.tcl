source $::env(KOLDA_FLOW)/common/floorplan_util.tcl

# SRAM clock pins onto the leaf net of the nearest register whose clock
# comes from the same root through buffers alone, so no clock gate's branch.
# Only the register tree's leaf nets count: a few registers hang on the delay chain
# ahead of the register tree, and a tag macro clocked there stood 180 ps
# early and missed setup on its write pins.
set block [ord::get_db_block]

proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Clock gates beside their branch's root. The tree puts a gated branch's
# root buffer at its registers' centre and leaves the gate where placement
# put it. On the second routed top u_replay_engine.u_full_gate stood 38 um
# from its root buffer; routed, that ICGx1 drove 45.9 fF at 0.60 ns of slew
# and its 284 registers were clocked about 400 ps late (hold -383 ps at
# sign-off), where the tree step had estimated the branch within the hold
# margin. A gate farther than 5 um from the one buffer it drives is moved
# onto that buffer; the detailed placement below legalizes it.
set gate_moves 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    lassign [[lindex $loads 0] getLocation] x y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [um_dbu 5.0]} {
        utl::report "post_cts: [$inst getName] moved [format %.1f [dbu_um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]] um onto [[lindex $loads 0] getName]"
        $inst setLocation $x $y
        incr gate_moves
    }
}
utl::report "post_cts: $gate_moves clock gates moved beside their branch's root buffer"

set leaves {}
set roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set name [$net getName]
        if {![dict exists $roots $name]} {
            dict set roots $name [tree_root $net]
        }
        if {[string match clknet_leaf_*_regs $name]} {
            lappend leaves [list [$inst getLocation] $net [dict get $roots $name]]
        }
    }
}

set sram_leaves {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf location net leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of $root near [[$iterm getInst] getName]"
    }
    $iterm connect $best
    dict lappend sram_leaves [$best getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    utl::report "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Each macro's clock pins hang behind a buffer of their own. Joined to the
# leaf net directly, a tag macro's pins slowed that leaf's buffer to 134 ps,
# and its 30 registers then missed hold by 121 ps.
estimate_parasitics -placement
set sram_index 0
dict for {leaf pins} $sram_leaves {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf -load_pins $pins \
        -buffer_name sram_clkbuf_$sram_index -net_name sram_clk_$sram_index
    incr sram_index
}

# slices
# Each slice's clock pin is driven by a buffer of its own beside the pin, fed
# from the clock port with repeaters on the long runs. The slices' registers
# sit a slice's insertion delay behind their pins, so the main tree is
# delayed at its root by as much as the slices' registers would otherwise
# trail the spine's.
set root [[$block findBTerm clk] getNet]
set tree_root_pins {}
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend tree_root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
foreach entry $::slice_clock_pins {
    [lindex $entry 0] connect $root
}
estimate_parasitics -placement
foreach entry $::slice_clock_pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set y [dbu_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$inst getOrient] in {R0 MX}} {
        set x [dbu_um [expr {[$box xMax] + [um_dbu 3.0]}]]
    } else {
        set x [dbu_um [expr {[$box xMin] - [um_dbu 3.0]}]]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$root getName] -load_pins [list $name/clk] \
        -location [list $x $y] -buffer_name ${name}_clkbuf -net_name ${name}_clk
}
repair_clock_nets

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion_file $::env(KOLDA_SLICE_VIEWS)/kolda_slice_slow.insertion
set insertion [string trim [read [set channel [open $insertion_file]]]]
close $channel
set spine_mean [mean_clock_arrival clk slow]
set slice_sum 0.0
foreach entry $::slice_clock_pins {
    set iterm [lindex $entry 0]
    set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/clk"] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    set slice_sum [expr {$slice_sum + [sta::time_sta_ui $arrival]}]
}
set slice_mean [expr {$slice_sum / [llength $::slice_clock_pins] + $insertion}]
set trail [expr {$slice_mean - $spine_mean}]
utl::report "post_cts: spine registers at [format %.1f $spine_mean] ps, slice registers at [format %.1f $slice_mean] ps"

# root delay, one buffer at a time until the spine trails the slices by less
# than one buffer's delay
set step 0
while {$trail > 15.0 && $step < 20} {
    set driver_net [get_full_name [get_nets -of_objects [get_pins [lindex $tree_root_pins 0]]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $driver_net -load_pins $tree_root_pins \
        -buffer_name clk_root_delay_$step -net_name clk_root_delay_$step
    estimate_parasitics -placement
    set trail [expr {$slice_mean - [mean_clock_arrival clk slow]}]
    incr step
}
utl::report "post_cts: $step root delay buffers, spine registers [format %.1f $trail] ps before the slices' registers"

# Hold repair may use the kit's delay cells, which the platform's list of
# cells not to use (*xp*) bars. With buffers alone, repair of the scan hops
# stopped at the resizer's buffer limit (RSZ-0060) after 13,484 buffers; with
# the delay cells the same tree took 6,434 and the step ended.
source $::env(KOLDA_FLOW)/kolda_lsu/delay_cells.tcl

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
global_connect
