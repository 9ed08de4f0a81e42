# Detailed routing of the edited top. eco.tcl destroyed the wires of every
# net whose pins changed or moved, and of the nets that the routed
# database's router report names, and gave them new global-route guides;
# every other net keeps its wires. The router takes the database as it
# stands, with the flow's own arguments and passes.
#
# An earlier form of this stage held the untouched nets as fixed special
# wires near the changed ones. On the slice it left 556 violations after two
# passes and on the top it passed 16 GB in the first pass
# (runs/kolda_lsu_eco.rst); it is not used.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/eco_util.tcl
read_db $::env(RESULTS_DIR)/eco_edited.odb
set block [ord::get_db_block]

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

# A session that stopped on a pin without an access point (DRT-1231), on a
# net that the edits had not touched, lists that pin, and the next session
# destroys that net's wires too, so that it is routed again along its old
# guides. Each session starts from the edited database: in the same session
# the router stopped on the same pin again. Every round also takes the pins
# of the committed list (flow/kolda_lsu/eco_access_pins.txt) and of the
# rounds before it (KOLDA_ECO_ACCESS_SEED, eco.mk), so that no known pin
# stops a session twice.
set access {}
set pins [kolda_eco_read_names $::env(RESULTS_DIR)/eco_access_pins.txt]
if {[env_var_exists_and_non_empty KOLDA_ECO_ACCESS_SEED]} {
    foreach path [lreverse $::env(KOLDA_ECO_ACCESS_SEED)] {
        if {![file exists $path]} {
            error "eco: no access pin list $path"
        }
        set seed [lsearch -all -inline -not -regexp [kolda_eco_read_names $path] {^\s*(#|$)}]
        utl::report "eco: [llength $seed] pins from $path"
        set pins [concat $seed $pins]
    }
    set pins [lsort -unique $pins]
}
foreach pin $pins {
    # the router's message keeps the name's escapes, as the database does
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $pin, where the router found no access point, is on no net"
    }
    lappend access [[$iterm getNet] getName]
}
utl::report "eco: [llength $routed] changed nets, [llength $access] more from the access pin lists; wires of\
    [kolda_eco_destroy_wires $block $access] destroyed"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
utl::report "eco: $unrouted nets without wires go to the router"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
lappend arguments -output_drc $drc_report -verbose 1 -drc_report_iter_step 5

detailed_route {*}$arguments

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
utl::report "eco: router done, $violations violations left in $drc_report"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(KOLDA_ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
