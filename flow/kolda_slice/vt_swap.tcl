# Swaps cells of the routed slice for their SLVT twins, before the final
# report writes 6_final. A twin has the same footprint and pins, so no cell
# or wire moves. The first slice at a growth of 1.20 missed sign-off by 3.3 ps
# of slew on one net and 0.9 ps of setup on one path.
#
# The search (vt_swap_search.tcl) needs extracted parasitics, and extraction
# drops the router's patches from the database, so it runs in a session of
# its own on 6_1_fill and hands back a list; this session only swaps.

set swap_list $::env(OBJECTS_DIR)/vt_swap.txt
file delete $swap_list
exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(KOLDA_FLOW)/kolda_slice/vt_swap_search.tcl \
    >@ stdout 2>@ stderr
if {![file exists $swap_list]} {
    error "vt_swap: the search wrote no list"
}
set swapped 0
foreach line [split [string trim [read [set channel [open $swap_list]]]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name twin
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr swapped
}
close $channel
utl::report "vt_swap: $swapped cells swapped from $swap_list"
