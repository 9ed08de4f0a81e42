# Every net that eco.tcl did not change is taken from the router for the
# run: its wires are detached, and those within reach of the changed nets
# stand in as special wires, fixed shapes to the router. Given the whole
# database, the router also moves neighbours and can stop on pins of nets
# that were not touched (DRT-1231). Afterwards the copies go, the wires are
# attached again and the held nets are as sign-off saw them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/eco_util.tcl
read_db $::env(RESULTS_DIR)/eco_edited.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc kolda_eco_read_names {path} {
    if {![file exists $path]} {
        return {}
    }
    set channel [open $path]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}
set routed [kolda_eco_read_names $::env(RESULTS_DIR)/eco_nets.txt]

# The router stopped earlier rounds on a pin without an access point
# (DRT-1231), on nets that the edits had not touched. Those nets' wires go
# too, and they are routed again along their old guides. The make recipe
# lists the pins from each stopped round's log, and each round starts from
# the edited database in a session of its own: in the same session the
# router stopped on the same pin again.
set access {}
foreach pin [kolda_eco_read_names $::env(RESULTS_DIR)/eco_access_pins.txt] {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $pin, where the router found no access point, is on no net"
    }
    lappend access [[$iterm getNet] getName]
}
utl::report "eco: [llength $routed] changed nets, [llength $access] more from earlier rounds; wires of\
    [kolda_eco_destroy_wires $block $access] destroyed"
set routed [concat $routed $access]

# Cells that were added, resized or moved. Nets with old wires on the pin
# layers over them are routed again, since a held wire cannot give way to a
# new cell's pins.
set cell_bin [expr {$unit / 2}]
foreach name [kolda_eco_read_names $::env(RESULTS_DIR)/eco_cells.txt] {
    set box [[$block findInst $name] getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $cell_bin}]} {$x <= [$box xMax] / $cell_bin} {incr x} {
        for {set y [expr {[$box yMin] / $cell_bin}]} {$y <= [$box yMax] / $cell_bin} {incr y} {
            lappend placed($x,$y) $cell
        }
    }
}
proc kolda_eco_over_cell {box} {
    global placed cell_bin
    for {set x [expr {[$box xMin] / $cell_bin}]} {$x <= [$box xMax] / $cell_bin} {incr x} {
        for {set y [expr {[$box yMin] / $cell_bin}]} {$y <= [$box yMax] / $cell_bin} {incr y} {
            if {![info exists placed($x,$y)]} {
                continue
            }
            foreach cell $placed($x,$y) {
                lassign $cell x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc kolda_eco_pin_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
    } else {
        set layer [$shape getTechLayer]
    }
    expr {[$layer getName] in {M1 M2}}
}

set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set walker [odb::new_dbWirePathItr]
set route_set [dict create]
foreach name $routed {
    dict set route_set $name 1
}
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route_set [$net getName]]
            || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    set over 0
    while {!$over && [$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[kolda_eco_pin_layer $shape] && [kolda_eco_over_cell [$shape getBox]]} {
                set over 1
                break
            }
        }
    }
    if {$over} {
        odb::dbWire_destroy [$net getWire]
        dict set route_set [$net getName] 1
        lappend routed [$net getName]
        incr crossing
    }
}
utl::report "eco: $crossing nets over changed cells routed again, [llength $routed] nets to route"

# Access points found here, before any net is held, and the router told not
# to look for them again: on two trials with held nets the router crashed
# while writing its own access points back (signal 11 in
# updateDbAccessPoints), and with these found first it ran through.
set access_arguments {}
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_arguments

# The reach of the nets to route: their guides widened by 5 um, on 2 um bins.
# Held wires beyond it are not shown to the router.
set bin [expr {2 * $unit}]
set reach [expr {5 * $unit}]
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
            for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
                set near($x,$y) 1
            }
        }
    }
}
proc kolda_eco_near {box} {
    global near bin
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            if {[info exists near($x,$y)]} {
                return 1
            }
        }
    }
    return 0
}

# Every other signal net is taken from the router. The router still reads a
# special net's guides and stops on them (DRT-0218), so they are kept aside
# too and put back after the run.
set held {}
set detached {}
set guides {}
set copied 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route_set [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special ""
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [$shape getBox]
                if {![kolda_eco_near $box]} {
                    continue
                }
                if {$special eq ""} {
                    set special [odb::dbSWire_create $net ROUTED]
                }
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr copied
            }
        }
        $wire detach
        lappend detached [list $wire $net]
    }
    foreach guide [$net getGuides] {
        lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
}
utl::report "eco: [llength $held] nets taken from the router, $copied of their shapes held as special wires"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
lappend arguments -output_drc $drc_report -verbose 1 -no_pin_access

detailed_route {*}$arguments

# special copies out, wires and guides back
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
foreach entry $detached {
    lassign $entry wire net
    $wire attach $net
}
foreach guide $guides {
    odb::dbGuide_create {*}$guide
}

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
utl::report "eco: [llength $routed] nets routed, $violations violations left in $drc_report"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(KOLDA_ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
