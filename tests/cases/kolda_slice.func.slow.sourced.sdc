# handed-over constraints that still lean on sign-off's helper for the
# reference register of the port budgets
source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

create_clock -name clk -period 1176.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk

# scan muxes pass data and clock gates follow their enables
set_case_analysis 0 [get_ports {scan_en}]

set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
# the data macros have a typical view only
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [all_inputs]
set_load -pin_load 3.0000 [all_outputs]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 823.2000 [get_ports {rst_n cmd_* scan_in*}]
set_input_delay {*}$core -min 0.0000 [get_ports {rst_n cmd_* scan_in*}]
set_output_delay {*}$core -max 823.2000 [get_ports {rsp_data* scan_out*}]
set_output_delay {*}$core -min -25.0000 [get_ports {rsp_data* scan_out*}]
