module scan_tiny_slice (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire chain0_in;
 wire chain0_a;
 wire chain0_b;
 wire chain1_a;
 wire chain1_a_inverted;
 wire chain1_b;
 wire chain1_c;
 wire data;

 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_L flop0a (.CLK(clk),
    .D(data),
    .QN(chain0_a),
    .SE(scan_en),
    .SI(chain0_in));
 SDFHx1_ASAP7_75t_L flop0b (.CLK(gated_clk),
    .D(chain0_a),
    .QN(chain0_b),
    .SE(scan_en),
    .SI(chain0_a));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_b),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L flop1a (.CLK(clk),
    .D(chain0_b),
    .QN(chain1_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L scan_inverter (.A(chain1_a),
    .Y(chain1_a_inverted));
 SDFHx1_ASAP7_75t_L flop1b (.CLK(clk),
    .D(chain1_a),
    .QN(chain1_b),
    .SE(scan_en),
    .SI(chain1_a_inverted));
 SDFHx1_ASAP7_75t_L flop1c (.CLK(gated_clk),
    .D(chain1_b),
    .QN(chain1_c),
    .SE(scan_en),
    .SI(chain1_b));
 NAND2xp5_ASAP7_75t_L logic0 (.A(chain1_c),
    .B(chain0_a),
    .Y(data));
 assign scan_out[1] = chain1_c;
endmodule
