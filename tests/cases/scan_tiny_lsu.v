module scan_tiny_lsu (clk,
    hclk,
    rst_n,
    hresetn,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire scan_enable_low;
 wire spine_a;
 wire fabric_d;
 wire fabric_scan_d;
 wire fabric_a;
 wire fabric_b;
 wire slice0_out1;
 wire slice1_out0;
 wire segment_clk;
 wire segment_in;
 wire segment_a;
 wire segment_a_held;
 wire segment_b;

 scan_tiny_slice u_slice0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({slice0_out1, scan_out[0]}));
 DLLx1_ASAP7_75t_L scan_lockup_1_0 (.CLK(clk),
    .D(slice0_out1),
    .Q(segment_in));
 SDFHx1_ASAP7_75t_L segment_flop_a (.CLK(clk),
    .D(spine_a),
    .QN(segment_a),
    .SE(scan_en),
    .SI(segment_in));
 ICGx1_ASAP7_75t_L segment_gate (.CLK(clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(segment_clk));
 DLLx1_ASAP7_75t_L scan_lockup_1_1 (.CLK(clk),
    .D(segment_a),
    .Q(segment_a_held));
 SDFHx1_ASAP7_75t_L segment_flop_b (.CLK(segment_clk),
    .D(segment_a),
    .QN(segment_b),
    .SE(scan_en),
    .SI(segment_a_held));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(segment_b),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L spine_flop (.CLK(clk),
    .D(fabric_a),
    .QN(spine_a),
    .SE(scan_en),
    .SI(scan_in[2]));
 scan_tiny_slice u_slice1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[3], spine_a}),
    .scan_out({scan_out[3], slice1_out0}));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(slice1_out0),
    .Y(scan_out[2]));
 INVx1_ASAP7_75t_L scan_enable_inverter (.A(scan_en),
    .Y(scan_enable_low));
 AO22x1_ASAP7_75t_L fabric_flop_scan_mux (.A1(fabric_d),
    .A2(scan_enable_low),
    .B1(scan_in[4]),
    .B2(scan_en),
    .Y(fabric_scan_d));
 DFFASRHQNx1_ASAP7_75t_L fabric_flop (.CLK(hclk),
    .D(fabric_scan_d),
    .QN(fabric_a),
    .RESETN(hresetn),
    .SETN(1'b1));
 SDFHx1_ASAP7_75t_L fabric_flop2 (.CLK(hclk),
    .D(spine_a),
    .QN(fabric_b),
    .SE(scan_en),
    .SI(fabric_a));
 NOR2xp33_ASAP7_75t_L fabric_logic (.A(fabric_b),
    .B(segment_b),
    .Y(fabric_d));
 assign scan_out[4] = fabric_b;
endmodule
