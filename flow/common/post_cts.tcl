# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree stands. The flow unsets SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# buffers from the tree and repair join the supply nets
global_connect
