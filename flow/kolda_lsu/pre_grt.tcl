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
