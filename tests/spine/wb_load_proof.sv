module wb_load_proof (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               invalidate,
  input  logic               cam_empty,
  input  logic               overflow_empty,
  input  logic               tc_busy,
  input  logic               read,
  input  logic [31:0]        mask,
  input  logic [5:0]         warp,
  input  logic [7:0]         register,
  input  logic [3:0][1023:0] rsp_data
);

  logic         sweep_write;
  logic [6:0]   sweep_set;
  logic         issue_hold;
  logic         invalidate_pending;
  logic         invalidate_busy;
  logic         core_in_reset;
  logic         busy, open_busy;
  logic         wb_valid, open_valid;
  logic [1023:0] wb_data, open_data;
  logic [31:0]  wb_mask, open_mask;
  logic [5:0]   wb_warp, open_warp;
  logic [7:0]   wb_reg, open_reg;

  kolda_tag_clear u_tag_clear (
    .clk (clk), .reset_n (reset_n), .invalidate (invalidate), .cam_empty (cam_empty),
    .overflow_empty (overflow_empty), .tc_busy (tc_busy), .sweep_write (sweep_write),
    .sweep_set (sweep_set), .issue_hold (issue_hold), .invalidate_pending (invalidate_pending),
    .invalidate_busy (invalidate_busy), .core_in_reset (core_in_reset));

  kolda_writeback u_writeback (
    .clk (clk), .reset_n (reset_n), .scan_en (scan_en), .clear (core_in_reset),
    .read (read), .mask (mask), .warp (warp), .register (register), .rsp_data (rsp_data),
    .busy (busy), .wb_valid (wb_valid), .wb_data (wb_data), .wb_mask (wb_mask),
    .wb_warp (wb_warp), .wb_reg (wb_reg));

  // The mutant's register loads in every cycle, as this copy does with its
  // gate held open by the test enable.
  kolda_writeback u_open (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b1), .clear (core_in_reset),
    .read (read), .mask (mask), .warp (warp), .register (register), .rsp_data (rsp_data),
    .busy (open_busy), .wb_valid (open_valid), .wb_data (open_data), .wb_mask (open_mask),
    .wb_warp (open_warp), .wb_reg (open_reg));

  // reset in the first cycle, then free
  logic started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!reset_n);

  // The slices return zero while no group arrives, except in the first two
  // cycles of the tag clear after a reset (proved by the task slices).
  logic early_clear;
  assign early_clear = core_in_reset && sweep_set <= 7'd1;

  always @(*)
    if (started && !u_writeback.arriving && !early_clear)
      assume (rsp_data == '0);

  // The copies' stage fields have no reset, so they agree once five groups of
  // fields have passed, and the registers once they have loaded after that.
  logic [2:0] edges = 3'd0;
  always @(posedge clk)
    if (edges != 3'd6)
      edges <= edges + 3'd1;

  always @(*)
    if (edges == 3'd6) begin
      assert (open_valid == wb_valid);
      assert (open_data == wb_data);
      assert (open_mask == wb_mask);
      assert (open_warp == wb_warp);
      assert (open_reg == wb_reg);
    end

  // for the induction: the copies' stages agree, the register is zero once a
  // group has left, and the clear after the first reset outlasts the stages
  always @(*)
    assert (started == (edges != 3'd0));

  always @(*)
    if (started) begin
      assert (edges != 3'd7);
      assert (u_open.stage_valid == u_writeback.stage_valid);
      for (int stage = 0; stage < 5; stage++)
        if (edges > 3'(stage)) begin
          assert (u_open.stage_mask[stage] == u_writeback.stage_mask[stage]);
          assert (u_open.stage_warp[stage] == u_writeback.stage_warp[stage]);
          assert (u_open.stage_reg[stage] == u_writeback.stage_reg[stage]);
        end
      if (!wb_valid && !core_in_reset)
        assert (wb_data == '0 && wb_mask == '0 && wb_warp == '0 && wb_reg == '0);
      assert (!core_in_reset || sweep_write);
      assert (edges == 3'd6 || (core_in_reset && sweep_set <= 7'(edges)));
    end

endmodule
