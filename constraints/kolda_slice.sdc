source /opt/signoff/sdc.tcl

# The mode comes from the file that sources this one. Read alone, as the flow
# reads it, the test inputs stay free so that the shift paths are repaired too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {![info exists sdc_driver]} {
    set sdc_driver 1
}

if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1176
}

# The top keeps 70% of the period on each side of the slice boundary.
set boundary_share 0.7
set boundary_delay [expr {$boundary_share * $clk_period}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# modes
# test_mode has no load inside the slice, so it takes no case analysis here.
if {$sdc_mode eq "func"} {
    # scan muxes pass data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # scan muxes pass the chain and clock gates stay open
    set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the data macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# port drivers and loads
if {$sdc_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# command from the spine
set core [at_mean_arrival clk]
set command_inputs [get_ports {rst_n cmd_*}]
set_input_delay {*}$core -max $boundary_delay $command_inputs
set_input_delay {*}$core -min 0 $command_inputs

# Response to the spine. The slice holds each output at least output_hold
# after the reference, so that the top's capture registers may be clocked up
# to that much later than the slice's (the budget manual, "Slice budgets").
# The flow and sign-off's modes hold the slice to the same 25 ps.
set output_hold 25
set_output_delay {*}$core -max $boundary_delay [get_ports rsp_data*]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports rsp_data*]

# scan
set_input_delay {*}$core -max $boundary_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $boundary_delay [get_ports scan_out*]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports scan_out*]
# The test inputs are static in functional operation and hold still while a
# shift starts. Sign-off's modes hold them by case analysis; the flow's mode,
# which leaves them free so that both the functional and the shift paths are
# repaired, times their trees against the whole period instead. This is the
# only difference between the flow's constraints and sign-off's apart from
# the case analysis itself.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
}
