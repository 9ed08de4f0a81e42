# Clock pins over a slew threshold at one corner, in a session of its own
# (CORNERS names the corner): sign-off bounds clock slew at the typical
# corner, which the ECO's sessions, loaded with the slow and fast corners, do
# not time. Reads KOLDA_ECO_ODB with the parasitics of KOLDA_ECO_SPEF (a
# file, or a folder of sign-off's SS, TT and FF files) in mode KOLDA_MODE,
# and writes each clock pin whose slew exceeds KOLDA_CLOCK_SLEW_THRESHOLD ps
# to KOLDA_CLOCK_SLEW_LIST, one line a pin: the pin, its slew in ps, and the
# instance and cell that drive its net.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/eco_util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "eco_clock_slew: one corner a session, not '$corner'"
}
# the platform's typical list holds the slice's typical view only as a file
# of the committed views
if {$corner eq "typ"} {
    read_liberty $::env(KOLDA_SLICE_VIEWS)/kolda_slice_typ.lib
}
read_db $::env(KOLDA_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
kolda_eco_read_spef $corner $::env(KOLDA_ECO_SPEF)

set ::clock_tree_built 1
set sdc_mode $::env(KOLDA_MODE)
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]

set threshold $::env(KOLDA_CLOCK_SLEW_THRESHOLD)
set pins 0
set worst ""
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
        continue
    }
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "eco_clock_slew: no slew at clock pin [get_full_name $pin]"
    }
    incr pins
    if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew <= $threshold} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        lappend over [list [get_full_name $pin] [format %.2f $slew] [get_full_name $cell] [get_property $cell ref_name]]
    } else {
        lappend over [list [get_full_name $pin] [format %.2f $slew] - -]
    }
}
if {$pins == 0} {
    error "eco_clock_slew: no clock pin found"
}
set channel [open $::env(KOLDA_CLOCK_SLEW_LIST) w]
foreach line $over {
    puts $channel $line
}
close $channel
utl::report [format "eco clock slew: %s %s %s: worst %.2f ps at %s; %d of %d clock pins over %s ps" \
    $::env(KOLDA_ECO_LABEL) $sdc_mode $corner $worst $worst_pin [llength $over] $pins $threshold]
