# session, set by flat_timing.sh
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set checks [open $out/checks.txt w]

proc check {name figure limit verdict {note ""}} {
    global checks
    puts $checks [format "%-8s %-44s %12s %12s %s" $verdict $name $figure $limit $note]
    flush $checks
}

# libraries
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# netlists
# The top's netlist holds the four slices as instances of kolda_slice, which
# the slice's own netlist defines.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design kolda_lsu

# A cell that no Liberty defines is linked as an empty black box.
set unresolved 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        incr unresolved
        puts "unresolved: [get_full_name $inst] ([get_property $inst ref_name])"
    }
}
check leaf_cells [sta::network_leaf_instance_count] - INFO
check cells_unresolved $unresolved 0 [expr {$unresolved ? "FAIL" : "PASS"}]
foreach slice $slices {
    set ref [get_property [get_cells $slice] ref_name]
    check ${slice}_module $ref kolda_slice [expr {$ref eq "kolda_slice" ? "PASS" : "FAIL"}]
}

# parasitics
# The slice's SPEF is read once for each instance under its path. Mirroring
# changes no resistance or capacitance, so the one extraction serves every
# orientation.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_SLICE_SPEF) ne ""} {
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# A driver without parasitics counts only where it has loads: the tree's
# dummy loads and unread inputs have none.
set report [split [string trim [read [set file [open $out/annotation.rpt]]]] \n]
close $file
set partial_line [lsearch -regexp $report {^Found \d+ partially unannotated drivers\.$}]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $report 0] -> listed]
    || ![regexp {^Found (\d+) partially} [lindex $report $partial_line] -> partial]
    || $partial_line != $listed + 1} {
    check parasitics_report - - FAIL "annotation report not parsed"
} else {
    set unannotated [dict create top 0 {*}[concat {*}[lmap slice $slices {list $slice 0}]]]
    foreach name [lrange $report 1 $listed] {
        set pin [sta::find_pin [string trim $name]]
        if {$pin eq "NULL" || $pin eq ""} {
            check parasitics_report - - FAIL "driver [string trim $name] not found"
            continue
        }
        set loaded 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} { set loaded 1 }
        }
        $pins finish
        if {!$loaded} continue
        set part [lindex [split [string trim $name] /] 0]
        dict incr unannotated [expr {$part in $slices ? $part : "top"}]
    }
    dict for {part count} $unannotated {
        check ${part}_unannotated $count 0 [expr {$count ? "FAIL" : "PASS"}] "loaded drivers without parasitics"
    }
    check partially_unannotated $partial 0 [expr {$partial ? "FAIL" : "PASS"}]
}

# constraints
# The SDC counts port budgets from the mean clock arrival, which needs the
# propagated tree.
set ::clock_tree_built 1
# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so
# shift mode would leave every gated register unclocked. There the gates' SE
# pins are held at 0 instead, before the mode's own case analysis, which
# leaves the gates' clock arcs as they are while the scan muxes shift.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    check shift_gates_opened [llength $gates] - INFO "ICG SE pins held at 0"
}
# The top's port budgets count from the mean clock arrival over the top's own
# registers, as sign-off computes it on the top, where each slice is one
# cell (the budget manual, "Port budgets"). Flat, the SDC's at_mean_arrival
# would take in the slices' registers as well: 23,992 registers against the
# top's 12,744, and 11.5 ps earlier at the fast corner on the release 1.0
# databases. So once the SDC has defined at_mean_arrival, it is replaced here
# by one that names the top's register nearest the top's own mean.
namespace eval ::kolda_flat {
    variable slices $::slices
    variable references {}
    proc top_reference {clock} {
        variable slices
        variable references
        set all [::clock_arrival::latencies]
        if {![dict exists $all $clock]} {
            error "flat_timing: no register of $clock has a propagated arrival"
        }
        set times {}
        set pins {}
        dict for {pin corners} [dict get $all $clock] {
            if {[lindex [split [get_full_name $pin] /] 0] in $slices} continue
            if {[dict size $corners] != 1} {
                error "flat_timing: [get_full_name $pin] has [dict size $corners] corners, one expected"
            }
            lappend times [lindex [dict values $corners] 0]
            lappend pins $pin
        }
        if {[llength $pins] == 0} {
            error "flat_timing: no register of $clock outside the slices"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set best ""
        foreach pin $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $clock]} continue
            set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
            if {$best eq "" || $off < $best_off} {
                set best $pin
                set best_off $off
            }
        }
        if {$best eq ""} {
            error "flat_timing: every register of $clock outside the slices is clocked inverted"
        }
        dict set references $clock [list [llength $pins] [sta::time_sta_ui $mean] [get_full_name $best] \
            [sta::time_sta_ui $best_off]]
        return [list -clock $clock -reference_pin $best]
    }
    proc on_proc {command code result op} {
        set name [lindex $command 1]
        if {$code == 0 && [string trimleft $name :] eq "at_mean_arrival" && [info commands ::kolda_flat::signoff_at_mean_arrival] eq ""} {
            rename ::at_mean_arrival ::kolda_flat::signoff_at_mean_arrival
            proc ::at_mean_arrival {clock} {
                return [::kolda_flat::top_reference $clock]
            }
        }
    }
}
trace add execution proc leave ::kolda_flat::on_proc
source $::env(FLAT_SDC)
trace remove execution proc leave ::kolda_flat::on_proc
set_propagated_clock [all_clocks]
if {[info commands ::kolda_flat::signoff_at_mean_arrival] eq "" || [dict size $::kolda_flat::references] == 0} {
    check port_reference - - FAIL "the SDC's at_mean_arrival was not replaced"
} else {
    check port_reference [dict size $::kolda_flat::references] - PASS "clocks whose port budgets count from the top's own registers"
}
dict for {clock entry} $::kolda_flat::references {
    lassign $entry count mean pin off
    check ${clock}_port_reference [format %.1f $mean] - INFO "mean of $count top registers; reference $pin, $off ps from it"
}

# slack
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance input_pin} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance input_pin} -digits 1 > $out/hold.rpt
foreach {side label} {max setup min hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    check ${label}_wns [format %.1f $wns] ">=0" [expr {$wns >= 0 ? "PASS" : "FAIL"}]
    check ${label}_tns [format %.1f $tns] ">=0" [expr {$tns >= 0 ? "PASS" : "FAIL"}]
}

# clock arrival at the slices' registers
# The mean is the one the SDC's port budgets use, midway between early and
# late at each register, taken over the registers inside each slice.
set latencies [::clock_arrival::latencies]
set registers [dict get $latencies clk]
set means {}
set top_sum 0.0
set top_count 0
dict for {pin corners} $registers {
    set time [lindex [dict values $corners] 0]
    set part [lindex [split [get_full_name $pin] /] 0]
    if {$part ni $slices} {
        set top_sum [expr {$top_sum + $time}]
        incr top_count
        continue
    }
    dict lappend means $part $time
}
foreach slice $slices {
    if {![dict exists $means $slice]} {
        check ${slice}_clock_mean - - FAIL "no clocked register found"
        continue
    }
    set times [dict get $means $slice]
    dict set means $slice [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    check ${slice}_clock_mean [format %.1f [dict get $means $slice]] - INFO "[llength $times] registers"
}
check top_clock_mean [format %.1f [sta::time_sta_ui [expr {$top_sum / $top_count}]]] - INFO "$top_count registers outside the slices"
# The top's port budgets count from this mean, which in the flat view takes in
# the slices' registers as well.
check flat_clock_mean [format %.1f [mean_clock_arrival clk]] - INFO "[dict size $registers] registers"

# every register clocked
set clocked {}
dict for {clock pins} $latencies {
    foreach pin [dict keys $pins] {
        dict set clocked [get_full_name [$pin instance]] 1
    }
}
set unclocked [dict create top 0 {*}[concat {*}[lmap slice $slices {list $slice 0}]]]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $clocked $name]} continue
    set part [lindex [split $name /] 0]
    dict incr unclocked [expr {$part in $slices ? $part : "top"}]
}
dict for {part count} $unclocked {
    check ${part}_unclocked $count 0 [expr {$count ? "FAIL" : "PASS"}] "registers without a clock edge"
}

# slice pin budgets
# The slice was closed with 70% of the period outside each of its signal
# ports, against the mean clock arrival at its registers, with a minimum
# input delay of zero, and holding each output at least 25 ps after that
# reference (output_hold in the slice's SDC, in sign-off's modes). Each
# figure is taken on the side of the boundary where it errs towards failing:
# a command's latest arrival at the slice's own load and its earliest at the
# top's driver, a response's required time at the slice's driver and its
# hold requirement at the top's loads.
set period [get_property [get_clocks clk] period]
set outside [expr {0.7 * $period}]
set inside [expr {$period - $outside}]
set output_hold 25.0

proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc boundary_pins {hierarchical slice} {
    set found {inside_driver {} inside_load {} outside_driver {} outside_load {}}
    set pins [$hierarchical connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
        set side [expr {[string match $slice/* [get_full_name $pin]] ? "inside" : "outside"}]
        if {[$pin is_driver]} { dict lappend found ${side}_driver $pin }
        if {[$pin is_load]} { dict lappend found ${side}_load $pin }
    }
    $pins finish
    return $found
}

# the latest (max) or earliest (min) of a measure over pins and both edges
proc extreme {side pins measure} {
    set best ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [{*}$measure $pin $edge]
            if {$value eq ""} continue
            if {$best eq "" || ($side eq "max" ? $value > $best : $value < $best)} {
                set best $value
            }
        }
    }
    return $best
}

proc arrival {side pin edge} {
    pin_time $pin arrival_${side}_$edge
}

proc required {side pin edge} {
    set arrival [pin_time $pin arrival_${side}_$edge]
    set slack [pin_time $pin slack_${side}_$edge]
    if {$arrival eq "" || $slack eq ""} {
        return ""
    }
    return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
}

set budget [open $out/budget.txt w]
puts $budget [format "%-10s %-22s %-10s %10s %10s %s" instance pin check figure limit verdict]
foreach slice $slices {
    if {![dict exists $means $slice]} continue
    set mean [dict get $means $slice]
    set worst {}
    set counts {}
    foreach pin [get_pins $slice/*] {
        set port [get_property $pin lib_pin_name]
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![string match cmd_* $port] && ![string match scan_in* $port] && $port ne "rst_n"} continue

        # The scan ports carry data only in shift mode. With scan_en low every
        # scan mux selects its functional input, so a value on a chain is never
        # captured, and the top's lock-up latches time these hops at half a
        # period that no budget accounts for.
        if {$mode eq "func" && [string match scan_* $port]} continue
        set ends [boundary_pins $pin $slice]
        if {$direction eq "input"} {
            set late [extreme max [dict get $ends inside_load] {arrival max}]
            set early [extreme min [dict get $ends outside_driver] {arrival min}]
            set figures [list input_max $late <= $outside input_min $early >= 0]
        } else {
            set late [extreme min [dict get $ends inside_driver] {required max}]
            set early [extreme max [dict get $ends outside_load] {required min}]
            set figures [list output_max $late >= $inside output_min $early <= $output_hold]
        }
        foreach {kind time relation limit} $figures {
            if {$time eq ""} {
                set verdict untimed
                set figure -
            } else {
                set figure [expr {$time - $mean}]
                set met [expr "$figure $relation $limit"]
                set verdict [expr {$met ? "PASS" : "FAIL"}]
            }
            dict incr counts $kind,$verdict
            puts $budget [format "%-10s %-22s %-10s %10s %10.1f %s" $slice [lindex [split $name /] end] $kind \
                [expr {$figure eq "-" ? "-" : [format %.1f $figure]}] $limit $verdict]
            if {$figure eq "-"} continue
            set margin [expr {$relation eq "<=" ? $limit - $figure : $figure - $limit}]
            if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $margin $figure [lindex [split $name /] end]]
            }
        }
    }
    foreach {kind relation limit} [list input_max <= $outside input_min >= 0 output_max >= $inside output_min <= $output_hold] {
        set failed [expr {[dict exists $counts $kind,FAIL] ? [dict get $counts $kind,FAIL] : 0}]
        set passed [expr {[dict exists $counts $kind,PASS] ? [dict get $counts $kind,PASS] : 0}]
        set untimed [expr {[dict exists $counts $kind,untimed] ? [dict get $counts $kind,untimed] : 0}]
        if {![dict exists $worst $kind]} {
            check ${slice}_$kind - "$relation[format %.1f $limit]" FAIL "no pin timed"
            continue
        }
        lassign [dict get $worst $kind] margin figure port
        check ${slice}_$kind [format %.1f $figure] "$relation[format %.1f $limit]" [expr {$failed ? "FAIL" : "PASS"}] \
            "worst $port, $passed pass, $failed fail, $untimed untimed"
    }
}
close $budget

puts "flat_timing: session complete"
check session_complete 1 1 PASS
close $checks
