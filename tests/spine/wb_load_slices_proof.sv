// The data macros are left out, so a read returns any sector.
module kolda_slice_data (
  input  logic         clk,
  input  logic         read_valid,
  input  logic         write_valid,
  input  logic [6:0]   set,
  input  logic [1:0]   way,
  input  logic [255:0] fill_data,
  output logic [255:0] sector
);
  (* anyseq *) logic [255:0] any_sector;
  assign sector = any_sector;
endmodule

module wb_load_slices_proof (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  input  logic         invalidate,
  input  logic         cam_empty,
  input  logic         overflow_empty,
  input  logic         tc_busy,
  input  logic         read,
  input  logic         fill,
  input  logic [1:0]   fill_beat,
  input  logic [6:0]   set,
  input  logic [1:0]   way,
  input  logic [31:0]  mask,
  input  logic [223:0] offset,
  input  logic [2:0]   size,
  input  logic [255:0] fill_data,
  input  logic [5:0]   warp,
  input  logic [7:0]   register
);

  logic               sweep_write;
  logic [6:0]         sweep_set;
  logic               issue_hold;
  logic               invalidate_pending;
  logic               invalidate_busy;
  logic               core_in_reset;
  logic               slice_reset_n;
  logic [3:0][1023:0] rsp_data;
  logic [15:0]        scan_out;
  logic               busy;
  logic               wb_valid;
  logic [1023:0]      wb_data;
  logic [31:0]        wb_mask;
  logic [5:0]         wb_warp;
  logic [7:0]         wb_reg;
  logic [4:0]         stage_valid;
  logic               arriving;

  kolda_tag_clear u_tag_clear (
    .clk (clk), .reset_n (reset_n), .invalidate (invalidate), .cam_empty (cam_empty),
    .overflow_empty (overflow_empty), .tc_busy (tc_busy), .sweep_write (sweep_write),
    .sweep_set (sweep_set), .issue_hold (issue_hold), .invalidate_pending (invalidate_pending),
    .invalidate_busy (invalidate_busy), .core_in_reset (core_in_reset));

  // the slices' reset register, as in kolda_lsu
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      slice_reset_n <= 1'b0;
    else
      slice_reset_n <= 1'b1;
  end

  kolda_writeback u_writeback (
    .clk (clk), .reset_n (reset_n), .scan_en (scan_en), .clear (core_in_reset),
    .read (read), .mask (mask), .warp (warp), .register (register), .rsp_data (rsp_data),
    .busy (busy), .wb_valid (wb_valid), .wb_data (wb_data), .wb_mask (wb_mask),
    .wb_warp (wb_warp), .wb_reg (wb_reg));

  assign stage_valid = u_writeback.stage_valid;
  assign arriving = u_writeback.arriving;

  // reset in the first cycle, then free
  logic started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!reset_n);

  logic early_clear;
  assign early_clear = core_in_reset && sweep_set <= 7'd1;

  // for the induction: until the first edge after a reset the spine is held
  // and the slices have not yet taken their reset
  always @(*)
    if (started && !slice_reset_n)
      assert (core_in_reset && sweep_write && sweep_set == 7'd0 && stage_valid == 5'd0);

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic         cmd_valid;
    logic         cmd_write;
    logic [6:0]   cmd_set;
    logic [1:0]   cmd_way;
    logic [31:0]  cmd_mask;
    logic [159:0] cmd_offset;
    logic [2:0]   cmd_size;
    logic [255:0] cmd_fill_data;

    kolda_slice_command #(
      .SECTOR (2'(slice))
    ) u_command (
      .clk (clk), .reset_n (reset_n), .scan_en (scan_en), .read (read), .fill (fill),
      .fill_beat (fill_beat), .set (set), .way (way), .mask (mask), .offset (offset),
      .size (size), .fill_data (fill_data), .cmd_valid (cmd_valid), .cmd_write (cmd_write),
      .cmd_set (cmd_set), .cmd_way (cmd_way), .cmd_mask (cmd_mask), .cmd_offset (cmd_offset),
      .cmd_size (cmd_size), .cmd_fill_data (cmd_fill_data));

    kolda_slice u_slice (
      .clk (clk), .rst_n (slice_reset_n), .scan_en (scan_en), .test_mode (test_mode),
      .scan_in (scan_in[4*slice +: 4]), .scan_out (scan_out[4*slice +: 4]),
      .cmd_valid (cmd_valid), .cmd_write (cmd_write), .cmd_set (cmd_set), .cmd_way (cmd_way),
      .cmd_mask (cmd_mask), .cmd_offset (cmd_offset), .cmd_size (cmd_size),
      .cmd_fill_data (cmd_fill_data), .rsp_data (rsp_data[slice]));

    // the slice returns zero while no group arrives, except early in the clear
    always @(*)
      if (started && !arriving && !early_clear)
        assert (rsp_data[slice] == '0);

    // for the induction: each read stage of the slice has its spine stage
    always @(*)
      if (started && slice_reset_n) begin
        assert (!(cmd_valid && !cmd_write) || stage_valid[0]);
        assert (!u_slice.u_input.read_valid || stage_valid[1]);
        assert (!u_slice.u_crossbar.address_valid || stage_valid[2]);
        assert (!u_slice.u_crossbar.lane_valid || stage_valid[3]);
        assert (!u_slice.u_align.output_held || arriving || early_clear);
        assert (rsp_data[slice] == '0 || u_slice.u_align.output_held);
      end
  end

endmodule
