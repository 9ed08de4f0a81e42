# The search of vt_swap.tcl, in a session of its own: the routed slice with
# extracted parasitics at every corner, cells swapped round by round until no
# pin is within the guards, then the list of swaps for the flow's session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set slew_guard 10.0
set setup_guard 15.0
set rounds 4

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/vt_swap.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc slvt_twin {inst} {
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $master]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$twin]
    if {[llength $cells] == 0} {
        error "vt_swap: no SLVT twin $twin for [get_full_name $inst]"
    }
    return [lindex $cells 0]
}

proc swap {inst reason} {
    set twin [slvt_twin $inst]
    if {$twin eq ""} {
        return 0
    }
    utl::report "vt_swap: [get_full_name $inst] [get_property $inst ref_name] to [get_name $twin] ($reason)"
    replace_cell $inst $twin
    lappend ::swaps [list [get_full_name $inst] [get_name $twin]]
    return 1
}
set swaps {}

# pins over the tightened slew limit, read from the checker's report
proc slew_pins {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "vt_swap: unread slew line: $line"
        }
    }
    return [lsort -unique $pins]
}

set slew_limit [expr {320.0 - $slew_guard}]
set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    foreach name [slew_pins $slew_limit] {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            incr changed [swap [get_cells -of_objects $driver] "slew at $name"]
        }
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $setup_guard] {
        set end [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            incr changed [swap [get_cells -of_objects $pin] "setup at $end"]
        }
    }
    incr swapped $changed
    if {$changed == 0} {
        break
    }
}
set_max_transition 320 [current_design]
set channel [open $::env(OBJECTS_DIR)/vt_swap.txt w]
foreach swap $swaps {
    puts $channel $swap
}
close $channel
utl::report "vt_swap: $swapped cells to swap"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
