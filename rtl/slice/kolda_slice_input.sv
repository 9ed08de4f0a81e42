module kolda_slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [6:0]   cmd_set,
  input  logic [1:0]   cmd_way,
  input  logic [31:0]  cmd_mask,
  input  logic [159:0] cmd_offset,
  input  logic [2:0]   cmd_size,
  input  logic [255:0] cmd_fill_data,
  output logic         read_valid,
  output logic         write_valid,
  output logic [6:0]   set,
  output logic [1:0]   way,
  output logic [31:0]  mask,
  output logic [159:0] offset,
  output logic [2:0]   size,
  output logic [255:0] fill_data
);

  localparam int GROUPS = 8;
  localparam int LANES = 32 / GROUPS;

  logic read_command;
  logic write_command;

  assign read_command = cmd_valid & ~cmd_write;
  assign write_command = cmd_valid & cmd_write;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= read_command;
      write_valid <= write_command;
    end
  end

  // macro address
  always_ff @(posedge clk) begin
    set <= cmd_set;
    way <= cmd_way;
  end

  // Lane fields and fill data load through one clock gate for each group of
  // four lanes. The gates' enables come straight from the command pins, whose
  // budget counts from the mean clock arrival at the registers. With one gate
  // for each bank the gate's clock pin stood 240 ps ahead of that mean, above
  // its deep subtree, and the enable missed setup by 13 ps.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic read_clk;
    logic fill_clk;
    logic [LANES-1:0] group_mask;
    logic [5*LANES-1:0] group_offset;
    logic [8*LANES-1:0] group_fill_data;

    // lane fields, loaded by reads only
    kolda_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_command),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      group_mask <= cmd_mask[LANES * group +: LANES];
      group_offset <= cmd_offset[5 * LANES * group +: 5 * LANES];
    end

    assign mask[LANES * group +: LANES] = group_mask;
    assign offset[5 * LANES * group +: 5 * LANES] = group_offset;

    if (group == 0) begin : g_size
      logic [2:0] group_size;

      always_ff @(posedge read_clk) begin
        group_size <= cmd_size;
      end

      assign size = group_size;
    end

    // fill data, loaded by fill writes only
    kolda_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (write_command),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      group_fill_data <= cmd_fill_data[8 * LANES * group +: 8 * LANES];
    end

    assign fill_data[8 * LANES * group +: 8 * LANES] = group_fill_data;
  end

endmodule
