# Clock figures of the top at one corner, for the tree step and the routed
# top: branch means, the spine against the slices, clock slew and the delay
# cells. Run in a session of its own for each corner (make clock-report).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {$corner eq "typ"} {
    read_liberty $::env(KOLDA_SLICE_VIEWS)/kolda_slice_typ.lib
}
read_db $::env(KOLDA_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]
# parasitics: the extraction where one is given, else the global route's
# where the database has one (5_1_grt.odb and later), else the placement's
if {[info exists ::env(KOLDA_CLOCK_SPEF)] && $::env(KOLDA_CLOCK_SPEF) ne ""} {
    read_spef $::env(KOLDA_CLOCK_SPEF)
    set parasitics "extraction $::env(KOLDA_CLOCK_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "global route"
    } else {
        estimate_parasitics -placement
        set parasitics "placement"
    }
}
puts "clock_report $corner: parasitics from the $parasitics"

set block [ord::get_db_block]
sta::worst_slack_cmd max

# branch of a register: the clock gate or trunk tap it hangs below, else the root
proc branch_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^clk_tap_\d_\d_regs} $name]} {
            return $name
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $name
        }
        set net [$input getNet]
    }
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
    error "clock_report: no register of clk has a propagated arrival"
}
set branches {}
set latches {}
set all {}
dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners $corner]} {
        error "clock_report: no $corner arrival at [get_full_name $pin]"
    }
    set time [sta::time_sta_ui [dict get $corners $corner]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend latches [branch_of $iterm] $time
        continue
    }
    dict lappend branches [branch_of $iterm] $time
    lappend all $time
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The scan chains' lock-up latches stand apart from the branches' registers;
# those behind the slices are clocked with the slices, at their pins.
set behind {}
set between {}
dict for {name times} $latches {
    if {$name eq "root"} {
        lappend behind {*}$times
    } else {
        lappend between {*}$times
    }
}
foreach {label times} [list "behind the slices" $behind "between branches" $between] {
    if {[llength $times] > 0} {
        puts [format "clock_report %s: %d lock-up latches %s, mean %.1f ps" $corner [llength $times] $label [mean $times]]
    }
}
set means {}
dict for {name times} $branches {
    dict set means $name [mean $times]
}
set sorted [lsort -real -stride 2 -index 1 $means]
set spine_mean [mean $all]
puts [format "clock_report %s: %d registers of clk in %d branches" $corner [llength $all] [dict size $branches]]
puts [format "clock_report %s: register arrivals %.1f to %.1f ps, mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $spine_mean]
puts [format "clock_report %s: branch means %.1f to %.1f ps, spread %.1f ps" $corner \
    [lindex $sorted 1] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 1]}]]
foreach {name value} [concat [lrange $sorted 0 5] [lrange $sorted end-5 end]] {
    puts [format "clock_report %s:   branch %-56s %5d registers, mean %.1f ps" $corner $name \
        [llength [dict get $branches $name]] $value]
}

# slices: pin arrival plus the slice's stated insertion
source $::env(KOLDA_FLOW)/common/insertion.tcl
set insertion [slice_insertion $corner]
set slice_times {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kolda_slice"} {
        continue
    }
    set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
    lappend slice_times [expr {$arrival + $insertion}]
    puts [format "clock_report %s: %s clock pin at %.1f ps, registers at %.1f ps" $corner [$inst getName] \
        $arrival [expr {$arrival + $insertion}]]
}
set slice_mean [mean $slice_times]
puts [format "clock_report %s: spine mean %.1f ps, slice mean %.1f ps, difference %.1f ps" $corner \
    $spine_mean $slice_mean [expr {$spine_mean - $slice_mean}]]

# clock slew at every clock pin of a register, gate or macro
set worst 0.0
set worst_pin ""
set over 0
set limit 60.0
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock_report %s: clock slew worst %.1f ps at %s, %d pins over %.0f ps" $corner $worst $worst_pin $over $limit]

# delay and hold cells
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB\dxp67)} $master -> kind] || ([string match hold* [$inst getName]] && [regexp {^([A-Z]+x\d+)} $master -> kind])} {
        dict incr counts $kind
    }
}
puts "clock_report $corner: delay and hold cells $counts"
