source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/kolda_slice/m6_plan.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M5 straps every 2.88 um feed the rails and cross the macros. The M6 pairs
# stand between the reserved stripes, one pair to each 5.76 um period, and are
# the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.3
# pdngen counts a stripe's offset from the core's lower edge to the centre of
# the pair's first strap, which it draws for VSS; the plan gives the pair's
# lower edge in die coordinates. Taken as the plan's figure, the pair stood
# 0.4 um high and a third of the M6 pins met a strap's end.
set core_low [dbu_um [[[ord::get_db_block] getCoreArea] yMin]]
set strap_offset [expr {fmod([m6_strap_offset] + 0.144 - $core_low, [m6_strap_pitch])}]
if {$strap_offset < 0} {
    set strap_offset [expr {$strap_offset + [m6_strap_pitch]}]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [m6_strap_pitch] \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# data macros, whose M4 supply bars the M5 straps cross
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
