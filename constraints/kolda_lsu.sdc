source /opt/signoff/sdc.tcl

# The mode comes from the file that sources this one. Read alone, as the flow
# reads it, the test inputs stay free so that the shift paths are repaired too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period 1176
    set hclk_period 2500
}
set crossing_bound [expr {min($clk_period, $hclk_period)}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock crossings
# clk and hclk are asynchronous. Register traffic crosses by a request and
# acknowledge handshake, and only single status bits by synchronizers, so each
# crossing keeps a bound of the shorter period instead of a clock relation.
# core to fabric (acknowledge, read data, status bits)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# fabric to core (request, address, write data)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# core reset
# rst_n is asserted asynchronously and reaches the reset synchronizer only
# (and, in test mode, the core registers through its bypass), so it is bound
# to one core period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]

# modes
if {$sdc_mode eq "func"} {
    # scan muxes pass data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # the reset synchronizer drives the core reset
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # scan muxes pass the chain and clock gates stay open
    set_case_analysis 1 [get_ports scan_en]
    # rst_n bypasses the reset synchronizer to the core registers
    set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the spine's macros have a typical view only
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# request port
set core [at_mean_arrival clk]
set request_inputs [get_ports {req_valid req_addr* req_mask* req_warp* req_reg* req_size*}]
set_input_delay {*}$core -max 530 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 530 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# writeback port
set_output_delay {*}$core -max 590 [get_ports wb_*]
set_output_delay {*}$core -min 0 [get_ports wb_*]

# miss request and fill ports
set link_inputs [get_ports {miss_ready fill_valid fill_id* fill_beat* fill_data*}]
set link_outputs [get_ports {miss_valid miss_addr* miss_id* fill_credit}]
set_input_delay {*}$core -max 640 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 640 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# register access port
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1100 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan chains
# Chains 0 to 19 shift on clk and chain 20 on hclk. In the functional mode the
# scan ports keep the share of the core period that they have in shift mode,
# on either clock.
if {$sdc_mode eq "shift"} {
    set core_scan_delay 4000
} else {
    set core_scan_delay [expr {0.4 * $clk_period}]
}
set fabric_scan_delay $core_scan_delay
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max $core_scan_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]
# The test inputs are static in functional operation and hold still while a
# shift starts. Sign-off's modes hold them by case analysis; the flow's mode,
# which leaves them free so that both the functional and the shift paths are
# repaired, times their trees against the whole period instead. This is the
# only difference between the flow's constraints and sign-off's apart from
# the case analysis itself.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
}
