# Rewrite one layer's obstruction in an abstract LEF written with
# -bloat_occupied_layers: the layer stays covered across the whole width but
# for the horizontal windows, each {bottom top} in microns.
proc open_layer_windows {full out layer windows width height} {
    set rects {}
    set low 0.0
    foreach window [lsort -real -index 0 $windows] {
        lassign $window bottom top
        lappend rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $bottom]
        set low $top
    }
    lappend rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $height]

    set in [open $full]
    set lines [split [read $in] "\n"]
    close $in
    set stream [open $out w]
    set in_obs 0
    set skip 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set skip [expr {$name eq $layer}]
            if {$skip} {
                puts $stream $line
                puts $stream [join $rects "\n"]
                incr replaced
                continue
            }
        }
        if {$skip && [regexp {^\s*RECT} $line]} {
            continue
        }
        puts $stream $line
    }
    close $stream
    if {$replaced != 1} {
        error "abstract: no $layer obstruction to open in $full"
    }
}

# {bottom top} of each routing obstruction on the layer that spans the die
proc full_width_obstructions {block layer_name} {
    set die [$block getDieArea]
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
        }
        if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend found [list [$box yMin] [$box yMax]]
        }
    }
    return [lsort -integer -index 0 $found]
}

# write_timing_model writes the supply pins as plain inputs, which a parent
# would take for unconnected signals. They become pg_pins on a voltage map
# at the library's own voltage.
proc liberty_supply_pins {path powers grounds} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in
    set supplies [concat $powers $grounds]
    set out {}
    set skip 0
    set found 0
    foreach line $lines {
        if {$skip} {
            if {[regexp {^\s*timing\s*\(} $line]} {
                error "abstract: supply pin with a timing arc in $path"
            }
            if {[regexp {^\s*\}\s*$} $line]} {
                set skip 0
            }
            continue
        }
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
            lappend out $line
            foreach net $powers {
                lappend out "  voltage_map ($net, $voltage);"
            }
            foreach net $grounds {
                lappend out "  voltage_map ($net, 0.0);"
            }
            continue
        }
        if {[regexp {^(\s*)pin\s*\("?([^")]+)"?\)\s*\{\s*$} $line -> indent name] && $name in $supplies} {
            set type [expr {$name in $powers ? "primary_power" : "primary_ground"}]
            lappend out "${indent}pg_pin (\"$name\") \{" "${indent}  voltage_name : $name;" \
                "${indent}  pg_type : $type;" "${indent}\}"
            set skip 1
            incr found
            continue
        }
        lappend out $line
    }
    if {$found != [llength $supplies]} {
        error "abstract: $found of [llength $supplies] supply pins found in $path"
    }
    set stream [open $path w]
    puts -nonewline $stream [join $out "\n"]
    close $stream
}

# Linear interpolation in a table row, as the timer reads it
proc table_at {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $x > [lindex $index [expr {$at + 1}]]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# write_timing_model gives each clocked output one arc, its latest
# clock-to-output up to the output's driver plus the driver's delay into the
# table's load as one lumped capacitance. Against the routed wire from the
# driver to the pin this was up to 14 ps early on the top's long output wires
# and 3 ps on the slice's, and a parent would use the arc for hold too. Each
# arc is therefore moved to the level's own latest arrival at the pin at the
# constraints' output load, keeping the table's slope, and the view for
# read_liberty -min is the same model with the arcs moved to the earliest
# arrival, both from the arc's own clock (output_arrivals).
proc liberty_output_arcs {path min_path arrivals} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in

    # the clocked arcs of the outputs: {pin first last} line ranges, with the
    # pin's capacitance and the arc's load index and delays
    set arcs {}
    set tables {}
    set pin ""
    set start -1
    set table ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        }
        if {$pin ne "" && $start < 0 && ![dict exists $tables $pin,capacitance]
                && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set tables $pin,capacitance $value
        }
        if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set start $index
            set depth 0
            set clocked 0
            set related ""
        }
        if {$start >= 0} {
            if {[regexp {timing_type\s*:\s*rising_edge} $line]} {
                set clocked 1
            }
            regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
                set table $edge
            } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
                dict set tables $pin,index [lmap value [split $values ,] {string trim $value}]
            } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
                dict set tables $pin,$table [lmap value [split $values ,] {string trim $value}]
                set table ""
            }
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                if {$clocked} {
                    if {[llength [lsearch -all -exact -index 0 $arcs $pin]]} {
                        error "abstract: $pin has more than one clock-to-output arc"
                    }
                    lappend arcs [list $pin $start $index $related]
                }
                set start -1
            }
        }
    }

    set shifts {}
    set largest 0.0
    foreach arc $arcs {
        lassign $arc name first last related
        if {![dict exists $arrivals $name,load]} {
            error "abstract: no arrival measured at $name"
        }
        set load [expr {[dict get $arrivals $name,load] + [dict get $tables $name,capacitance]}]
        foreach edge {rise fall} {
            set model [table_at [dict get $tables $name,index] [dict get $tables $name,$edge] $load]
            foreach side {max min} {
                if {![dict exists $arrivals $name,$related,$edge,$side]} {
                    error "abstract: no $edge arrival from $related at $name"
                }
                dict set shifts $name,$edge,$side [expr {[dict get $arrivals $name,$related,$edge,$side] - $model}]
            }
            set largest [expr {max($largest, abs([dict get $shifts $name,$edge,max]))}]
        }
    }

    # the model and its early view
    foreach target [list $path $min_path] side {max min} {
        set arc_index 0
        set next_arc [lindex $arcs 0]
        set table ""
        set out {}
        for {set index 0} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {$index == 0 && $side eq "min"} {
                regsub {library\s*\(\s*([^)\s]+)\s*\)} $line {library (\1_min)} line
            }
            if {[llength $next_arc] && $index >= [lindex $next_arc 1] && $index <= [lindex $next_arc 2]} {
                set name [lindex $next_arc 0]
                if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
                    set table $edge
                } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values]} {
                    set shift [dict get $shifts $name,$table,$side]
                    set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
                    set line "${indent}values(\"[join $values ,]\");"
                    set table ""
                }
                if {$index == [lindex $next_arc 2]} {
                    incr arc_index
                    set next_arc [lindex $arcs $arc_index]
                }
            }
            lappend out $line
        }
        set stream [open $target w]
        puts -nonewline $stream [join $out "\n"]
        close $stream
    }
    utl::report [format "abstract: %d clock-to-output arcs moved to the pin's arrival (latest by up to %.1f ps) and an early view" \
        [llength $arcs] $largest]
}

# The latest and earliest arrival at every output from each clock's rising
# edge, keyed by the clock's port as the model's related pin names it, and
# the output's external load in fF, timed as the model is, without derates
# and input delays. This comes before write_timing_model, which leaves the
# outputs without their load.
proc output_arrivals {} {
    sta::find_timing -full_update
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_name $clock] [get_full_name $source]
        }
    }
    set arrivals {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set port_pin [$pins next]
        if {[get_property $port_pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $port_pin]
        dict set arrivals $name,load [expr {[sta::port_ext_pin_cap [$port_pin port] max] * 1e15}]
        set vertex [lindex [$port_pin vertices] 0]
        foreach edge {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock] || ![dict exists $sources $clock]} {
                        continue
                    }
                    set key $name,[dict get $sources $clock],$edge,$side
                    set time [sta::time_sta_ui [$path arrival]]
                    if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $time [dict get $arrivals $key]] != [dict get $arrivals $key]} {
                        dict set arrivals $key $time
                    }
                }
                $paths finish
            }
        }
    }
    $pins finish
    return $arrivals
}
