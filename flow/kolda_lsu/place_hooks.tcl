source $::env(KOLDA_FLOW)/kolda_lsu/scan_stitch.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/reset_tree.tcl
