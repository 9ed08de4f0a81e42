// The gates only clock the held groups' data fields, so they are left open.
module kolda_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module issue_hold_proof (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         invalidate,
  input  logic         cam_empty,
  input  logic         fill_ready,
  input  logic         close_ready,
  input  logic         retry_ready,
  input  logic         replay_ready,
  input  logic         request_ready,
  input  logic         new_any,
  input  logic         line_overflow,
  input  logic         entry_free,
  input  logic         slot_free,
  input  logic [31:0]  new_mask,
  input  logic [32:0]  new_line,
  input  logic [4:0]   fill_entry,
  input  logic [4:0]   close_entry,
  input  logic [4:0]   retry_entry,
  input  logic [4:0]   replay_entry,
  input  logic         replay_last
);

  logic sweep_write;
  logic [6:0] sweep_set;
  logic issue_hold;
  logic invalidate_pending;
  logic invalidate_busy;
  logic core_in_reset;
  logic overflow_not_empty;
  logic overflow_empty;
  logic held_ready;
  logic held_index;
  logic [31:0] held_mask;
  logic [223:0] held_offset;
  logic [32:0] held_line;
  logic [5:0] held_warp;
  logic [7:0] held_reg;
  logic [2:0] held_size;
  logic grant_fill, grant_close, grant_retry, grant_held, grant_replay, grant_new;
  logic co_valid, co_new, co_held, co_fill, co_close, co_retry, co_replay;
  logic [31:0] co_mask;
  logic [223:0] co_offset;
  logic [32:0] co_line;
  logic [1:0] co_way;
  logic [5:0] co_warp;
  logic [7:0] co_reg;
  logic [2:0] co_size;
  logic [4:0] co_entry;
  logic co_last;
  logic [1:0] co_beat;
  logic [1:0] co_fill_index;
  logic co_held_index;
  logic tag_read_enable;
  logic [6:0] tag_read_set;

  kolda_tag_clear u_tag_clear (
    .clk (clk), .reset_n (reset_n), .invalidate (invalidate), .cam_empty (cam_empty),
    .overflow_empty (overflow_empty), .tc_busy (co_valid), .sweep_write (sweep_write),
    .sweep_set (sweep_set), .issue_hold (issue_hold), .invalidate_pending (invalidate_pending),
    .invalidate_busy (invalidate_busy), .core_in_reset (core_in_reset));

  kolda_overflow_buffer u_overflow_buffer (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .load (co_new), .push (co_new & line_overflow),
    .mask (co_mask), .offset (co_offset), .line (co_line), .warp (co_warp), .register (co_reg),
    .size (co_size), .retried (co_held), .retry_failed (line_overflow), .retry_index (co_held_index),
    .entry_free (entry_free), .slot_free (slot_free), .grant_held (grant_held), .held_ready (held_ready),
    .held_index (held_index), .held_mask (held_mask), .held_offset (held_offset), .held_line (held_line),
    .held_warp (held_warp), .held_reg (held_reg), .held_size (held_size),
    .not_empty (overflow_not_empty), .empty (overflow_empty));

  kolda_issue_arbiter u_issue_arbiter (
    .clk (clk), .reset_n (reset_n), .fill_ready (fill_ready), .close_ready (close_ready),
    .retry_ready (retry_ready), .held_ready (held_ready), .replay_ready (replay_ready),
    .request_ready (request_ready), .new_blocked (overflow_not_empty | invalidate_pending),
    .issue_hold (issue_hold), .grant_fill (grant_fill), .grant_close (grant_close),
    .grant_retry (grant_retry), .grant_held (grant_held), .grant_replay (grant_replay),
    .grant_new (grant_new), .new_any (new_any), .new_mask (new_mask), .new_line (new_line),
    .new_offset (224'd0), .new_warp (6'd0), .new_reg (8'd0), .new_size (3'd0),
    .held_mask (held_mask), .held_line (held_line), .held_offset (held_offset), .held_warp (held_warp),
    .held_reg (held_reg), .held_size (held_size), .held_index (held_index),
    .replay_mask (32'd0), .replay_offset (224'd0), .replay_warp (6'd0), .replay_reg (8'd0),
    .replay_size (3'd0), .replay_entry (replay_entry), .replay_last (replay_last),
    .fill_entry (fill_entry), .fill_beat (2'd0), .fill_index (2'd0), .close_entry (close_entry),
    .retry_entry (retry_entry), .entry_line ('0), .entry_way ('0),
    .tag_read_enable (tag_read_enable), .tag_read_set (tag_read_set),
    .co_valid (co_valid), .co_new (co_new), .co_held (co_held), .co_fill (co_fill),
    .co_close (co_close), .co_retry (co_retry), .co_replay (co_replay), .co_mask (co_mask),
    .co_offset (co_offset), .co_line (co_line), .co_way (co_way), .co_warp (co_warp),
    .co_reg (co_reg), .co_size (co_size), .co_entry (co_entry), .co_last (co_last),
    .co_beat (co_beat), .co_fill_index (co_fill_index), .co_held_index (co_held_index));

  // reset in the first cycle, then free
  logic started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!reset_n);

  // while the tag clear holds issue no held group is ready, so grant_held needs no ~issue_hold
  always @(*)
    if (started)
      assert (!(issue_hold && held_ready));

  // for the induction: nothing is held and no new group is in TC while the sweep runs
  always @(*)
    if (started) begin
      assert (!(issue_hold && overflow_not_empty));
      assert (!(issue_hold && !overflow_empty));
      assert (!(issue_hold && co_new));
    end

endmodule
