module kolda_slice_command #(
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         read,
  input  logic         fill,
  input  logic [1:0]   fill_beat,
  input  logic [6:0]   set,
  input  logic [1:0]   way,
  input  logic [31:0]  mask,
  input  logic [223:0] offset,
  input  logic [2:0]   size,
  input  logic [255:0] fill_data,
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [6:0]   cmd_set,
  output logic [1:0]   cmd_way,
  output logic [31:0]  cmd_mask,
  output logic [159:0] cmd_offset,
  output logic [2:0]   cmd_size,
  output logic [255:0] cmd_fill_data
);

  logic [31:0]  lane_mask;
  logic [159:0] lane_offset;
  logic         lane_any;
  logic         write;
  logic         fill_clk;

  // lanes whose bytes lie in this slice's sector
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign lane_mask[lane] = mask[lane] & (offset[7 * lane + 5 +: 2] == SECTOR);
    assign lane_offset[5 * lane +: 5] = offset[7 * lane +: 5];
  end

  assign lane_any = |lane_mask;
  assign write = fill & (fill_beat == SECTOR);

  // These registers drive the slice pins with no logic after them. Only the
  // valid bit and the way wait for the lookup. The lane fields are loaded in
  // every cycle, because the slice takes them with reads only.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      cmd_valid <= (read & lane_any) | write;
      cmd_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    cmd_set <= set;
    cmd_way <= way;
    cmd_mask <= lane_mask;
    cmd_offset <= lane_offset;
    cmd_size <= size;
  end

  kolda_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk)
    cmd_fill_data <= fill_data;

endmodule
