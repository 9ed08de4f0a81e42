proc dbu_um {value} {
    return [ord::dbu_to_microns $value]
}

proc um_dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc block_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc find_one_macro {macros pattern} {
    set found {}
    foreach macro $macros {
        if {[string match $pattern [$macro getName]]} {
            lappend found $macro
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc master_area {master} {
    return [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
}

proc standard_cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

# area that the scan swap will add: each plain flop becomes its scan twin,
# and each flop with an asynchronous reset gains a scan mux
proc scan_swap_area {block} {
    set db [ord::get_db]
    set mux [master_area [$db findMaster AO22x1_ASAP7_75t_L]]
    set area 0.0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set area [expr {$area + [master_area $twin] - [master_area [$inst getMaster]]}]
        } elseif {[string match DFFASRHQN* $name]} {
            set area [expr {$area + $mux}]
        }
    }
    return $area
}

# every signal port must be in the list, once
proc check_pin_list {block names} {
    set listed {}
    foreach name $names {
        if {[dict exists $listed $name]} {
            error "floorplan: pin $name listed twice"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: no port $name"
        }
        dict set listed $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $listed [$bterm getName]]} {
            error "floorplan: port [$bterm getName] has no place on the edge"
        }
    }
}

# horizontal tracks of a layer: origin and pitch in um, and their count
proc horizontal_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    return [list [dbu_um $origin] [dbu_um $step] $count]
}

proc track_at {layer_name y} {
    lassign [horizontal_tracks $layer_name] origin step
    return [expr {int(round(($y - $origin) / $step))}]
}

proc track_y {layer_name track} {
    lassign [horizontal_tracks $layer_name] origin step
    return [expr {$origin + $track * $step}]
}

proc track_count {layer_name} {
    return [lindex [horizontal_tracks $layer_name] 2]
}

proc m4_track_at {y} {
    return [track_at M4 $y]
}

proc m4_track_y {track} {
    return [track_y M4 $track]
}
