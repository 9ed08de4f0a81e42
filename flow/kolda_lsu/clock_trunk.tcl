# The spine's clk trunk: an H-tree from the clock port to eight taps, one in
# the middle of each region of the spine (two columns, four rows), so that
# every tap sits the same wire length from the port. Each tap drives two
# nets of its own: one for the region's free registers and one for the
# clock gates placed in the region. The tree builder then builds only below
# the taps and below the gates (clk_nets), and post_cts.tcl balances the
# branches. Slices and SRAMs are off the net by now (pre_cts.tcl).

set block [ord::get_db_block]
set ::trunk_cell BUFx12_ASAP7_75t_L

# The builder skips a net whose driver is one of its own buffers (CTS-0105),
# so the nets it builds below the taps are driven by a cell outside its list.
set ::tap_cell BUFx10_ASAP7_75t_L

source $::env(KOLDA_FLOW)/kolda_lsu/spine_regions.tcl
lassign $::trunk_grid spine_left spine_bottom column_width row_height
lassign $::spine_outline spine_right spine_top
set centre_x [expr {($spine_left + $spine_right) / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
utl::report [format "clock_trunk: spine %.1f to %.1f um, regions %.1f x %.1f um" \
    [dbu_um $spine_left] [dbu_um $spine_right] [dbu_um $column_width] [dbu_um $row_height]]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock gates cloned by region, each clone on its registers' centre. A gate
# whose registers spread over several regions (the writeback register's
# spanned 115 x 160 um) hangs a deep tree below it that arrives some 170 ps
# after the free registers. A region's share of 8 registers or more gets a
# clone of its own, fed from that region's tap, and the rest stay on the
# original gate.
proc gate_registers {inst} {
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers $iterm
        }
    }
    return $registers
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set gates {}
set clones 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set registers [gate_registers $inst]
    if {[llength $registers] == 0} {
        error "clock_trunk: [$inst getName] clocks nothing"
    }
    set groups {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [join [region_of $x $y] _] $iterm
    }
    set largest ""
    dict for {key iterms} $groups {
        if {$largest eq "" || [llength $iterms] > [llength [dict get $groups $largest]]} {
            set largest $key
        }
    }
    dict for {key iterms} $groups {
        if {$key eq $largest || [llength $iterms] < 8} {
            continue
        }
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_r$key"]
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set gated [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_r$key"]
        [$clone findITerm GCLK] connect $gated
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $gated
        }
        $clone setLocation {*}[centre_of $iterms]
        $clone setPlacementStatus PLACED
        lappend gates $clone
        incr clones
    }
    $inst setLocation {*}[centre_of [gate_registers $inst]]
}
utl::report "clock_trunk: $clones clones of clock gates, [llength $gates] gates on their registers' centre"

# sinks of each region
set root [[$block findBTerm clk] getNet]
set region_registers {}
set region_gates {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set key [join [region_of $x $y] _]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend region_gates $key [pin_name $iterm]
    } elseif {[[$inst getMaster] isSequential]} {
        dict lappend region_registers $key [pin_name $iterm]
    } else {
        error "clock_trunk: [pin_name $iterm] on clk is neither a register nor a clock gate"
    }
}

# a point inside a macro moves to 2 um below it
proc clear_of_macros {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && $x > [$box xMin] - [um_dbu 1.0] && $x < [$box xMax] + [um_dbu 1.0]
            && $y > [$box yMin] - [um_dbu 1.0] && $y < [$box yMax] + [um_dbu 1.0]} {
            return [expr {[$box yMin] - [um_dbu 2.0]}]
        }
    }
    return $y
}

# H-tree, built from the root down: each level's buffer takes the loads of
# its half of the spine
proc trunk_buffer {net pins x y name {cell ""}} {
    set y [clear_of_macros $x $y]
    if {$cell eq ""} {
        set cell $::trunk_cell
    }
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list [dbu_um $x] [dbu_um $y]] -buffer_name $name -net_name $name]]
    dict set ::clock_trunk_buffers $name [$inst getName]
    return [[[$inst findITerm Y] getNet] getName]
}

set ::clock_trunk_buffers {}
set all_pins {}
foreach key [lsort [dict keys [dict merge $region_registers $region_gates]]] {
    foreach table [list $region_registers $region_gates] {
        if {[dict exists $table $key]} {
            lappend all_pins {*}[dict get $table $key]
        }
    }
}

# from the port up the middle to the centre, a repeater every 95 um or so
set port [lindex [[$block findBTerm clk] getBPins] 0]
set port_y [[$port getBBox] yMax]
set run [expr {$centre_y - $port_y}]
set repeaters [expr {max(1, int(ceil([dbu_um $run] / 95.0)))}]
set net [$root getName]
for {set index 0} {$index < $repeaters} {incr index} {
    set y [expr {$port_y + $run * $index / $repeaters + [um_dbu 2.0]}]
    set net [trunk_buffer $net $all_pins $centre_x $y clk_trunk_$index]
    set ::clock_trunk_last_repeater clk_trunk_$index
}
set centre_net [trunk_buffer $net $all_pins $centre_x $centre_y clk_trunk_centre]

proc pins_of {tables keys} {
    set pins {}
    foreach key $keys {
        foreach table $tables {
            if {[dict exists $table $key]} {
                lappend pins {*}[dict get $table $key]
            }
        }
    }
    return $pins
}

set ::clock_trunk_taps {}
set ::clock_trunk_regions {}
foreach half {0 1} {
    set half_y [expr {$spine_bottom + $row_height * (2 * $half + 1)}]
    set half_keys {}
    foreach column {0 1} {
        foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            lappend half_keys ${column}_$row
        }
    }
    set half_net [trunk_buffer $centre_net [pins_of [list $region_registers $region_gates] $half_keys] \
        $centre_x $half_y clk_trunk_h$half]
    foreach column {0 1} {
        set column_x [expr {$spine_left + $column_width * (2 * $column + 1) / 2}]
        set column_keys [lsearch -all -inline -glob $half_keys ${column}_*]
        set column_net [trunk_buffer $half_net [pins_of [list $region_registers] $column_keys] \
            $column_x $half_y clk_trunk_h${half}_c$column]
        foreach key $column_keys {
            set row [lindex [split $key _] 1]
            set tap_y [expr {$spine_bottom + $row_height * (2 * $row + 1) / 2}]
            dict set ::clock_trunk_regions $key $column_net
            # Registers and gates get nets of their own at the region's centre.
            # The gates' net hangs one level higher, on the half, since a
            # gated branch has the gate and a tree below it.
            if {[dict exists $region_registers $key]} {
                lappend ::clock_trunk_taps [trunk_buffer $column_net [dict get $region_registers $key] \
                    $column_x $tap_y clk_tap_${key}_regs $::tap_cell]
            }
            if {[dict exists $region_gates $key]} {
                lappend ::clock_trunk_taps [trunk_buffer $half_net [dict get $region_gates $key] \
                    $column_x $tap_y clk_tap_${key}_gates $::tap_cell]
            }
        }
    }
}

# the builder builds below the taps, below every clock gate, and hclk's tree
set clock_nets $::clock_trunk_taps
foreach inst $gates {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend clock_nets [[[$block findBTerm hclk] getNet] getName]
# Clusters of at most 30 um: at the builder's 50 um, leaf nets of spread
# registers read up to 119 ps of slew at the slow corner.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [join $clock_nets " "]]
utl::report "clock_trunk: [llength $::clock_trunk_taps] tap nets, tree built below [llength $clock_nets] nets"
