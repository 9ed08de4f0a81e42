# Scan hops that hold repair leaves short.
#
# Hold repair puts its delay on the driver's net when a register's output feeds
# both the next register's scan input and functional logic, and it stops once
# more delay there would cost the functional load its setup slack. On the top
# 774 scan inputs were left within the hold margin so, the worst 77 ps short
# (the tree step of this commit's flow). A scan input is timed
# for setup only by the shift clock and by the flow's own reading of the
# constraints, with a microsecond or more to spare, so each such scan input
# gets delay cells of its own, placed beside it, as many as its slack needs.

# The scan input on a hold path: a scan flop's SI, or the scan input (B1) of
# the scan mux ahead of a flop with an asynchronous reset
proc kolda_scan_input {path} {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
        return $pin
    }
    foreach point [get_property $path points] {
        set through [get_property $point pin]
        if {[get_property $through lib_pin_name] eq "B1"
                && [string match *_scan_mux [get_full_name [$through instance]]]} {
            return $through
        }
    }
    return ""
}

proc kolda_scan_hold {cell delay margin} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
    set pins 0
    set cells 0
    set other 0
    foreach path $paths {
        set slack [get_property $path slack]
        set load [kolda_scan_input $path]
        if {$load eq ""} {
            incr other
            continue
        }
        set name [get_full_name $load]
        set count [expr {int(ceil(($margin - $slack) / $delay))}]
        set inst [sta::sta_to_db_inst [$load instance]]
        set origin [$inst getOrigin]
        set location [list [expr {[lindex $origin 0] / $unit}] [expr {[lindex $origin 1] / $unit}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [list $name] -location $location \
                -buffer_name scan_hold_$cells -net_name scan_hold_$cells
            incr cells
        }
        incr pins
    }
    utl::report "scan_hold: $cells delay cells on $pins scan inputs; $other other endpoints within [format %.0f $margin] ps left to repair"
}
