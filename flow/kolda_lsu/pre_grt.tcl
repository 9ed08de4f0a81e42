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

# The kit has no antenna rules, so the flow's antenna repair has nothing to
# find; left in, it reruns global routing for nothing.
set ::env(SKIP_ANTENNA_REPAIR) 1

# The routes that the flow's repair reopens are closed with the overflow that
# the first routing was allowed to leave. On the fourth top that was 7 gcells
# at macro and slice pin edges (capacity 0 or 1), which the detailed router
# resolves; without the flag the flow stopped there (GRT-0116).
# The wrapper below (at the end) adds the flag.
if {[info commands kolda_global_route] eq ""} {
    rename ::global_route ::kolda_global_route
}

# Repair on the global route mends setup, slew and real hold misses only.
# With the tree step's 10 ps hold margin it went on adding a buffer a pass
# at a scan input 3 ps inside the margin (u_issue_arbiter.co_mask[7]/SI),
# whose driver also feeds the functional logic, without gaining anything.
set ::env(HOLD_SLACK_MARGIN) 0

# no copies of clock gates, as at the tree step (post_cts.tcl)
set ::env(SKIP_GATE_CLONING) 1

# With KOLDA_GRT_BALANCE=1 (KOLDA_BALANCE in route.mk) the clock branches are
# balanced again right after the first global route, on its parasitics, ahead
# of the flow's repair (grt_balance.tcl).
source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/grt_balance.tcl
set ::kolda_grt_balanced 0
proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    ::kolda_global_route {*}$args
    if {!$::kolda_grt_balanced && [env_var_equals KOLDA_GRT_BALANCE 1] && "-start_incremental" ni $args && "-end_incremental" ni $args} {
        set ::kolda_grt_balanced 1
        ::kolda_grt_balance::run
    }
}
