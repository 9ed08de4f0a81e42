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
