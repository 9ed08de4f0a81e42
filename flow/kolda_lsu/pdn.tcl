source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/grid_plan.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 feed the spine's rails, with the M6 pairs in line with the
# slices' own, between the reserved stripes. M7 crosses the whole unit and
# takes the slices' M6 supply pins, and M8 and M9 carry power alone, with the
# supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap [grid_straps] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach row [m6_strap_rows] {
    lassign $row offset count first
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset $offset \
        -number_of_straps $count -starts_with $first
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's own V8 arrays break the via spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, reached on their M6 supply pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells kolda_slice
# pdngen's own V6 arrays break the via spacing rule
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# spine macros, whose M4 supply bars the M5 straps cross
define_pdn_grid -name spine_macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_64x256} -halo {2 2 2 2}
add_pdn_connect -grid spine_macros -layers {M4 M5}
