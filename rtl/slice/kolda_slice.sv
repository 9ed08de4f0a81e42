module kolda_slice (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  input  logic          cmd_valid,
  input  logic          cmd_write,
  input  logic [6:0]    cmd_set,
  input  logic [1:0]    cmd_way,
  input  logic [31:0]   cmd_mask,
  input  logic [159:0]  cmd_offset,
  input  logic [2:0]    cmd_size,
  input  logic [255:0]  cmd_fill_data,
  output logic [1023:0] rsp_data
);

  logic          read_valid;
  logic          write_valid;
  logic [6:0]    set;
  logic [1:0]    way;
  logic [31:0]   mask;
  logic [159:0]  offset;
  logic [2:0]    size;
  logic [255:0]  fill_data;
  logic [255:0]  sector;
  logic          lane_valid;
  logic [31:0]   lane_mask;
  logic [2:0]    lane_size;
  logic [63:0]   lane_byte;
  logic [1023:0] lane_word;

  // Scan chains are stitched by the flow, so the chain pins are only tied off
  // here and test_mode has no use inside the slice.
  /* verilator lint_off UNUSEDSIGNAL */
  logic          unused_test;
  assign unused_test = test_mode | (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'b0;

  kolda_slice_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_set       (cmd_set),
    .cmd_way       (cmd_way),
    .cmd_mask      (cmd_mask),
    .cmd_offset    (cmd_offset),
    .cmd_size      (cmd_size),
    .cmd_fill_data (cmd_fill_data),
    .read_valid    (read_valid),
    .write_valid   (write_valid),
    .set           (set),
    .way           (way),
    .mask          (mask),
    .offset        (offset),
    .size          (size),
    .fill_data     (fill_data)
  );

  kolda_slice_data u_data (
    .clk         (clk),
    .read_valid  (read_valid),
    .write_valid (write_valid),
    .set         (set),
    .way         (way),
    .fill_data   (fill_data),
    .sector      (sector)
  );

  kolda_slice_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .mask       (mask),
    .offset     (offset),
    .size       (size),
    .sector     (sector),
    .lane_valid (lane_valid),
    .lane_mask  (lane_mask),
    .lane_size  (lane_size),
    .lane_byte  (lane_byte),
    .lane_word  (lane_word)
  );

  kolda_slice_align u_align (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_mask  (lane_mask),
    .lane_size  (lane_size),
    .lane_byte  (lane_byte),
    .lane_word  (lane_word),
    .rsp_data   (rsp_data)
  );

endmodule
