# Each Liberty view is written in a session of its own, with CORNERS naming
# one corner, because with several corners loaded every view gets the slow
# corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/kolda_slice/m6_plan.tcl

set views $::env(KOLDA_VIEWS)
file mkdir $views
set placed $::env(RESULTS_DIR)/$::env(KOLDA_ABSTRACT_SOURCE).odb

if {$::env(KOLDA_VIEW) eq "lef"} {
    read_db $placed
    set block [ord::get_db_block]
    set full $views/kolda_slice.full.lef
    write_abstract_lef -bloat_occupied_layers $full

    # The reserved M6 stripes stay open to the top's wires, which keep the
    # layer's spacing from the obstruction on either side.
    set die [$block getDieArea]
    set spacing 0.032
    set half_width 0.016
    set open {}
    foreach stripe [m6_reserved_tracks] {
        lassign $stripe first last
        lappend open [list [expr {[m6_track_y $first] - $half_width - $spacing}] \
            [expr {[m6_track_y $last] + $half_width + $spacing}]]
    }
    set width [dbu_um [$die xMax]]
    set rects {}
    set low 0.0
    foreach window $open {
        lassign $window bottom top
        lappend rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $bottom]
        set low $top
    }
    lappend rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width [dbu_um [$die yMax]]]

    set in [open $full]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $views/kolda_slice.lef w]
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
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "M6"}]
            if {$skip} {
                puts $out $line
                puts $out [join $rects "\n"]
                incr replaced
                continue
            }
        }
        if {$skip && [regexp {^\s*RECT} $line]} {
            continue
        }
        puts $out $line
    }
    close $out
    file delete $full
    if {$replaced != 1} {
        error "abstract: no M6 obstruction to open in $full"
    }
    utl::report "abstract: M6 left open in [llength $open] stripes"
} else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $placed

    # A view from an SDC without set_driving_cell, so that the clock port's
    # driver is not counted into every arc. Read without a mode, the SDC
    # leaves scan_en free and the model keeps the scan arcs too.
    set ::sdc_driver 0
    # From a database with a clock tree the view states the tree's insertion.
    # Before routing, the tree's wires are estimated as at the tree's step.
    set spef $::env(RESULTS_DIR)/$::env(KOLDA_ABSTRACT_SOURCE).spef
    set tree_built [expr {$::env(KOLDA_ABSTRACT_SOURCE) ne "3_place"}]
    set ::clock_tree_built $tree_built
    read_sdc $::env(KOLDA_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set_clock_latency -source 0 [all_clocks]
    set corner $::env(CORNERS)

    # the mean clock arrival at the slice's registers, which the top's tree
    # allows for at each slice's clock pin
    if {$tree_built} {
        set insertion [open $views/kolda_slice_$corner.insertion w]
        puts $insertion [format %.1f [mean_clock_arrival clk]]
        close $insertion
    }
    write_timing_model -scene $corner -library_name kolda_slice_$corner -cell_name kolda_slice \
        $views/kolda_slice_$corner.lib
}
