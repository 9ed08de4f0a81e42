# Clock nets route without their non-default rule. With it, global routing
# dropped the rule from one or two congested clock nets at a time and began
# its extra passes again each time: three rounds of ten passes in 30 minutes
# on the first top, with no end in sight.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::report "pre_grt: non-default rule taken off $cleared nets"

# No repair after global routing at the top. On the first top it ran 35
# minutes on the congested route without ending. The tree step's repair
# leaves the hold margin, and the slice's setup came out better after
# detailed routing than at global route; what is left is measured at
# sign-off. The flow reads this setting only after this hook.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# No antenna repair on the global route either. With the overflow left, the
# flow's antenna repair found no violation (0 nets, 0 pins) but left no
# routes behind, and its next parasitics estimate stopped (EST-0005). The
# repair after detailed routing stays.
set ::env(SKIP_ANTENNA_REPAIR) 1

# The flow still opens and closes an incremental route around its power
# recovery, which is off here (RECOVER_POWER 0), so nothing changes between
# the two calls. Closing it stopped at the overflow that the first routing
# was allowed to leave (GRT-0116), and closing it with -allow_congestion
# dropped the routes (EST-0005 next). With the repair off, both calls are
# left out.
if {$::env(RECOVER_POWER) != 0} {
    error "pre_grt: power recovery is on, and the incremental route around it is left out"
}
if {[info commands kolda_global_route] eq ""} {
    rename ::global_route ::kolda_global_route
    proc ::global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            utl::report "pre_grt: global_route $args left out"
            return
        }
        ::kolda_global_route {*}$args
    }
}
