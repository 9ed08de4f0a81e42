# The flow's repair routes some clock nets anew in its incremental routes, so
# the branches are balanced once more on the routes that the stage keeps
# (grt_balance.tcl, sourced by pre_grt.tcl). The pads move launch and capture
# clocks, and on run kolda_lsu_settle_1, with nothing repaired after them, 56
# clock gate enables failed setup by up to 25.4 ps and request inputs hold by
# up to 12.0 ps, so setup and hold are repaired once more after them, and the
# branches read again on the final routes.
if {[env_var_equals KOLDA_GRT_BALANCE 1]} {
    ::kolda_grt_balance::run grt final

    ::kolda_global_route -start_incremental
    repair_timing_helper
    detailed_placement
    ::kolda_global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    ::kolda_grt_balance::measure grt_balance_repaired
}
