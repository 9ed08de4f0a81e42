source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# the flow's own reading of the SDC has no mode
if {$::env(KOLDA_MODE) ne "flow"} {
    set sdc_mode $::env(KOLDA_MODE)
}
read_sdc $::env(KOLDA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_$::env(KOLDA_MODE).rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "placed timing, mode $::env(KOLDA_MODE), corner [lindex $::env(CORNERS) 0]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "cells [llength [get_cells *]]"
