# The flow's repair routes some clock nets anew in its incremental routes, so
# the branches are balanced once more on the routes that the stage keeps
# (grt_balance.tcl, sourced by pre_grt.tcl).
if {[env_var_equals KOLDA_GRT_BALANCE 1]} {
    ::kolda_grt_balance::run grt final
}
