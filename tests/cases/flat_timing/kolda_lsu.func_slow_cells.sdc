# the functional constraints with every cell 30% slower on late paths, so
# that setup and the slices' command budgets are missed
source [file join [file dirname [info script]] ../../../constraints/kolda_lsu.func.sdc]
set_timing_derate -cell_delay -late 1.30
