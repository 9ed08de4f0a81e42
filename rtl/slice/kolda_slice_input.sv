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

  logic read_command;
  logic write_command;
  logic read_clk;
  logic fill_clk;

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

  // lane fields, loaded by reads only
  kolda_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_command),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    mask <= cmd_mask;
    offset <= cmd_offset;
    size <= cmd_size;
  end

  // fill data, loaded by fill writes only
  kolda_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (write_command),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= cmd_fill_data;
  end

endmodule
