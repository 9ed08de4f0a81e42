# Sign-off writes one SPEF a corner (SS, TT, FF), and the flow one for all
# corners.
proc kolda_eco_read_spef {corner source} {
    if {[file isdirectory $source]} {
        set source $source/[dict get {slow SS typ TT fast FF} $corner].spef
    }
    utl::report "eco: $corner corner parasitics from $source"
    read_spef -corner $corner $source
}

# worst slack, failing endpoints and their total, each unique endpoint once
proc kolda_eco_misses {corner side} {
    set worst {}
    set total 0.0
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set name [get_full_name [get_property $path endpoint]]
        if {[dict exists $ends $name]} {
            continue
        }
        dict set ends $name $slack
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        # the worst of each path group's worst path
        set worst none
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return [list $worst [dict size $ends] $total]
}

proc kolda_eco_timing {label corner} {
    lassign [kolda_eco_misses $corner max] setup setup_ends setup_total
    lassign [kolda_eco_misses $corner min] hold hold_ends hold_total
    utl::report [format "eco timing: %s %s: setup %s ps, %d endpoints miss (%.1f ps in all); hold %s ps, %d endpoints miss (%.1f ps in all)" \
        $label $corner [kolda_eco_ps $setup] $setup_ends $setup_total [kolda_eco_ps $hold] $hold_ends $hold_total]
    utl::report "eco electrical: $label (loaded corners): [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

proc kolda_eco_ps {value} {
    if {[string is double -strict $value]} {
        return [format %.1f $value]
    }
    return $value
}

# Destroys the routing of the named nets, returns how many had any.
proc kolda_eco_destroy_wires {block names} {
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

# insert_buffer legalizes each new buffer, which needs the detailed placer's
# grid (without it, a division by zero in pointOffMacro on the top): a
# detailed_placement with every placed cell locked, so that none moves.
proc kolda_eco_placer_grid {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# an instance's centre in database units
proc kolda_eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# Pins and ports over their slew limit, each as {name kind object slack} with
# kind pin or port. The report prints names without the database's escapes,
# and get_pins finds a pin of a slice's bus (u_slice3/cmd_fill_data[53]) only
# by that form, not by the escaped one, so the names are looked up as printed.
proc kolda_eco_slew_violators {} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set violators {}
    set unknown {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {[llength $pin] == 1} {
            lappend violators [list $name pin $pin $slack]
        } elseif {[llength $port] == 1} {
            lappend violators [list $name port $port $slack]
        } else {
            lappend unknown $name
        }
    }
    if {[llength $unknown]} {
        utl::report "eco: [llength $unknown] slew violators found by no name, first [lindex $unknown 0]"
    }
    return $violators
}

# the output pin that drives a violator's net
proc kolda_eco_violator_driver {kind object} {
    if {$kind eq "pin"} {
        if {[get_property $object direction] eq "output"} {
            return $object
        }
        return [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction==output"]
    }
    # get_nets takes no port, so the port's net comes from the database
    set bterm [[ord::get_db_block] findBTerm [get_full_name $object]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $drivers
}
