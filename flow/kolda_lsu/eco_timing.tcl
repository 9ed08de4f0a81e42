source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/eco_util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KOLDA_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    kolda_eco_read_spef $corner $::env(KOLDA_ECO_SPEF)
}

# the port budgets follow the built tree's mean arrival
set ::clock_tree_built 1
set sdc_mode $::env(KOLDA_MODE)
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
    kolda_eco_timing "$::env(KOLDA_ECO_LABEL) $sdc_mode" $corner
}
