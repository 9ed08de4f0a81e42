module kolda_lsu (clk,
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
 wire slice1_out0;

 kolda_slice u_slice0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out(scan_out[1:0]));
 SDFHx1_ASAP7_75t_L spine_flop (.CLK(clk),
    .D(fabric_a),
    .QN(spine_a),
    .SE(scan_en),
    .SI(scan_in[2]));
 kolda_slice u_slice1 (.clk(clk),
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
    .B(spine_a),
    .Y(fabric_d));
 assign scan_out[4] = fabric_b;
endmodule
