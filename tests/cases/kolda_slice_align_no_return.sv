module kolda_slice_align (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          lane_valid,
  input  logic [31:0]   lane_mask,
  input  logic [2:0]    lane_size,
  input  logic [63:0]   lane_byte,
  input  logic [1023:0] lane_word,
  output logic [1023:0] rsp_data
);

  logic                output_held;
  logic                output_clk;
  logic [31:0][31:0]   result;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [3:0][7:0]  word_bytes;
    logic [1:0][15:0] word_halves;
    logic [1:0]       byte_offset;
    logic [7:0]       byte_value;
    logic [15:0]      half_value;
    logic             byte_sign;
    logic             half_sign;
    logic [31:0]      value;

    assign word_bytes = lane_word[32*lane +: 32];
    assign word_halves = lane_word[32*lane +: 32];
    assign byte_offset = lane_byte[2*lane +: 2];

    // align
    assign byte_value = word_bytes[byte_offset];
    assign half_value = word_halves[byte_offset[1]];

    // extend
    assign byte_sign = lane_size[2] & byte_value[7];
    assign half_sign = lane_size[2] & half_value[15];

    always_comb begin
      case (lane_size[1:0])
        2'd0: value = {{24{byte_sign}}, byte_value};
        2'd1: value = {{16{half_sign}}, half_value};
        default: value = word_bytes;
      endcase
    end

    // lanes outside the mask read zero
    assign result[lane] = (lane_valid & lane_mask[lane]) ? value : 32'd0;
  end

  // The output register also loads once after a read to return to zero, and
  // output_held resets to one so that the first cycle of reset clears it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      output_held <= 1'b1;
    else
      output_held <= lane_valid;
  end

  kolda_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= result;
  end

endmodule
