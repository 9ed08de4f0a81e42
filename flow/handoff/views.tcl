source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/handoff/abstract_util.tcl

set level $::env(DESIGN_NAME)
set out $::env(KOLDA_HANDOFF_OUT)
file mkdir $out
set routed $::env(KOLDA_HANDOFF_ODB)

if {$::env(KOLDA_VIEW) eq "lef"} {
    read_db $routed
    set block [ord::get_db_block]
    set full $out/$level.full.lef
    write_abstract_lef -bloat_occupied_layers $full

    # The M6 stripes that the level reserves across its width stay open, each
    # widened by the layer's spacing, so that wires on the reserved tracks are
    # legal against the obstruction beside them.
    set m6 [[ord::get_db_tech] findLayer M6]
    set spacing [$m6 getSpacing]
    set windows {}
    foreach stripe [full_width_obstructions $block M6] {
        lassign $stripe bottom top
        lappend windows [list [dbu_um [expr {$bottom - $spacing}]] [dbu_um [expr {$top + $spacing}]]]
    }
    if {![llength $windows]} {
        error "abstract: $routed reserves no M6 stripe"
    }
    set die [$block getDieArea]
    open_layer_windows $full $out/$level.lef M6 $windows [dbu_um [$die xMax]] [dbu_um [$die yMax]]
    file delete $full
    utl::report "abstract: M6 left open in [llength $windows] stripes"
    exit
}

# Liberty and parasitics of one corner
# Each corner is written in a session of its own, with CORNERS naming it,
# because with several corners loaded every view gets the slow corner's
# clock-to-output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {$level eq "kolda_lsu" && ![llength [get_lib_cells -quiet */kolda_slice]]} {
    read_liberty -corner $corner $::env(KOLDA_SLICE_VIEWS)/kolda_slice_$corner.lib
}
read_db $routed

# The platform's RC rules hold one model, which every corner uses.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/${level}_$corner.spef
write_spef $spef
read_spef $spef

# The model's constraints leave out set_driving_cell, which write_timing_model
# would count into every arc from the clock port's driver. Read without a
# mode, they leave scan_en free, so the model keeps the scan arcs.
set model_sdc $::env(OBJECTS_DIR)/${level}_model.sdc
set in [open $::env(KOLDA_SDC)]
set text [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
utl::report "views: $dropped set_driving_cell lines left out of [file tail $::env(KOLDA_SDC)]"

# The model is timed without derates and input delays, as write_timing_model
# times it. A model written after a timing with the derates came out 9 ps late
# at the slice's outputs, since it swaps the derates out but keeps the delays
# computed with them. Without the derates the mean clock arrival is the
# midpoint of the early and late arrival that sign-off takes.
set ::sdc_driver 0
read_sdc $model_sdc
unset_timing_derate
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# the mean clock arrival at the level's registers, for the tree above
set insertion [open $out/${level}_$corner.insertion w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $insertion [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $insertion
set arrivals [output_arrivals]

set liberty $out/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $liberty

set powers {}
set grounds {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "POWER"} {
        lappend powers [$bterm getName]
    } elseif {[$bterm getSigType] eq "GROUND"} {
        lappend grounds [$bterm getName]
    }
}
liberty_supply_pins $liberty $powers $grounds
liberty_output_arcs $liberty $out/${level}_${corner}_min.lib $arrivals
