# Slice outputs held to the slice's output hold.
#
# The slice holds each response output at least 25 ps after its reference,
# the arrival at its clk pin plus its stated insertion (the budget manual,
# "Output hold"), and no longer: that is all the top may ask of it. The top's
# own hold check reads the slice's real clock-to-output from its timing view,
# which is later, so the top's repair leaves alone a load whose hold
# requirement lies past the 25 ps. The writeback register's bits are such
# loads: they capture the lower slices' rsp_data through one OR3 of the
# response merge (response_merge.tcl), and their gated clock branch reaches
# them up to 40 ps after the lower slices' reference at the fast corner, so
# the requirement at the OR3's input lay up to 29.4 ps after u_slice1's
# reference in flat timing (run clean_build_2).
#
# Each top-side load of a slice output (rsp_data in the functional mode,
# scan_out in the shift mode) whose hold requirement at the fast corner lies
# more than LIMIT ps after the slice's reference gets delay cells ahead of
# it, one at a time, each timed before the next, until the requirement is
# within LIMIT or MAX cells stand. A cell stands at its load, so that the
# slice's own output buffer still drives the long wire and the delay cell a
# short one. The hold requirement at a pin is the arrival of its worst hold
# path there less that path's slack, as flat timing takes it.
#
# The reference is slice_hold.tcl's (the clk pin's fast arrival plus the
# insertion of the slice's fast view); its lines are repeated here because
# slice_hold.tcl is an input of the routed rounds, whose results would be
# built again if it changed.

proc kolda_slice_output_reference {slice insertion} {
    # arrivals brought up to date, as slice_hold.tcl does
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set vertex [lindex [[sta::find_pin "$slice/clk"] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrival clk fast]} {
        error "slice_output_hold: no fast clk arrival at $slice/clk"
    }
    return [expr {[sta::time_sta_ui [dict get $arrival clk fast]] + $insertion}]
}

# the hold requirement at a load pin at the fast corner, in ps, or "" where
# no hold path runs through it
proc kolda_slice_output_required {name} {
    set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $name] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [expr {[get_property $point arrival] - [get_property $path slack]}]
        }
    }
    error "slice_output_hold: the hold path through $name does not list it"
}

# An upper bound of the hold requirement at a pin at the fast corner, in ps,
# or "" where it has none: the latest over both edges of the pin's earliest
# arrival less its worst hold slack. With the slow corner loaded too, the
# earliest arrival is the fast corner's and the worst slack may be the slow
# corner's, which is less, so the figure can only come out later than the
# fast corner's own.
proc kolda_slice_output_bound {name} {
    set pin [get_pins $name]
    set bound ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        set slack [get_property $pin slack_min_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack]
                || abs($arrival) > 1e20 || abs($slack) > 1e20} {
            continue
        }
        set required [expr {$arrival - $slack}]
        if {$bound eq "" || $required > $bound} {
            set bound $required
        }
    }
    return $bound
}

# one {slice port load figure} entry a top-side load of each matching output
# of each slice, the figure in ps after the slice's reference ("" where
# untimed). A load whose bound (above) lies within the limit keeps that
# bound as its figure; the others are timed at the fast corner alone, which
# takes about a tenth of a second a pin on the top.
proc kolda_slice_output_figures {patterns limit} {
    set block [ord::get_db_block]
    set insertion [slice_insertion fast]
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "kolda_slice"} {
            continue
        }
        set slice [$inst getName]
        set reference [kolda_slice_output_reference $slice $insertion]
        foreach iterm [$inst getITerms] {
            set port [[$iterm getMTerm] getName]
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getName] eq $slice} {
                    continue
                }
                lappend loads [list $slice $port "[[$load getInst] getName]/[[$load getMTerm] getName]" $reference]
            }
        }
    }
    set figures {}
    foreach entry $loads {
        lassign $entry slice port name reference
        set time [kolda_slice_output_bound $name]
        if {$time eq "" || $time - $reference > $limit} {
            set time [kolda_slice_output_required $name]
        }
        lappend figures [list $slice $port $name [expr {$time eq "" ? "" : $time - $reference}]]
    }
    return $figures
}

# Reports the worst figure, the count over the limit and the count untimed;
# returns the count over the limit.
proc kolda_slice_output_summary {label patterns limit} {
    set worst ""
    set over 0
    set untimed 0
    set loads 0
    foreach entry [kolda_slice_output_figures $patterns $limit] {
        lassign $entry slice port load figure
        incr loads
        if {$figure eq ""} {
            incr untimed
            continue
        }
        if {$figure > $limit} {
            incr over
        }
        if {$worst eq "" || $figure > [lindex $worst 0]} {
            set worst [list $figure $slice/$port]
        }
    }
    if {$worst eq ""} {
        error "slice_output_hold: no timed load of a slice output matches $patterns"
    }
    utl::report [format "slice_output_hold: %s (%s): worst %.1f ps after the reference at %s; %d of %d loads over %.1f ps, %d untimed" \
        $label $patterns {*}$worst $over $loads $limit $untimed]
    return $over
}

# Adds the delay cells; returns the names of the new cells.
proc kolda_slice_output_hold {patterns cell limit max} {
    set block [ord::get_db_block]
    set added {}
    set pins 0
    foreach entry [kolda_slice_output_figures $patterns $limit] {
        lassign $entry slice port load figure
        if {$figure eq "" || $figure <= $limit} {
            continue
        }
        incr pins
        set first $figure
        set count 0
        # Each cell goes in ahead of the previous one, so the pin timed next
        # is the new cell's input.
        while {$figure > $limit && $count < $max} {
            set iterm [$block findITerm $load]
            if {$iterm eq "NULL"} {
                error "slice_output_hold: no pin $load in the database"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "slice_output_hold: $load has no pin shape"
            }
            set name slice_output_hold_$::kolda_slice_output_hold_cells
            set before [llength [$block getInsts]]
            insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
            if {[llength [$block getInsts]] != $before + 1} {
                error "slice_output_hold: no delay cell inserted ahead of $load"
            }
            # insert_buffer may number the name it was given: the new cell is
            # the driver of the load's net
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
            if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne $cell} {
                error "slice_output_hold: the delay cell ahead of $load is not its net's one driver"
            }
            set inst [get_full_name [get_cells -of_objects $driver]]
            incr ::kolda_slice_output_hold_cells
            incr count
            lappend added $inst
            set load $inst/A
            set figure [kolda_slice_output_required $load]
            if {$figure eq ""} {
                error "slice_output_hold: no hold path through $load"
            }
            set figure [expr {$figure - [kolda_slice_output_reference $slice [slice_insertion fast]]}]
        }
        utl::report [format "slice_output_hold: %s/%s: %.1f ps after the reference, %d delay cells, %.1f ps after them" \
            $slice $port $first $count $figure]
        if {$figure > $limit} {
            utl::report "slice_output_hold: $slice/$port still over $limit ps after $max delay cells; left"
        }
    }
    utl::report "slice_output_hold: [llength $added] delay cells on $pins slice outputs ($patterns)"
    return $added
}
set ::kolda_slice_output_hold_cells 0
