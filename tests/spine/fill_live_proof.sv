module fill_live_proof (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tc_group,
  input  logic        tc_hit,
  input  logic [32:0] tc_line,
  input  logic        tc_retry,
  input  logic [4:0]  tc_entry,
  input  logic        victim_valid,
  input  logic [1:0]  victim_way,
  input  logic        slot_free,
  input  logic [5:0]  slot_index,
  input  logic        grant_fill,
  input  logic [4:0]  fill_entry,
  input  logic [1:0]  fill_beat,
  input  logic        grant_close,
  input  logic        grant_retry,
  input  logic        retire,
  input  logic [4:0]  retire_entry,
  input  logic        start,
  input  logic [4:0]  start_entry,
  input  logic        taken,
  input  logic [4:0]  taken_entry,
  input  logic        check,
  input  logic [4:0]  check_id,
  input  logic [1:0]  check_beat
);

  logic [3:0]        held_ways;
  logic              merge;
  logic              alloc;
  logic              alloc_way;
  logic              overflow;
  logic              line_found;
  logic [5:0]        merge_tail_slot;
  logic              close_ready;
  logic              retry_ready;
  logic [4:0]        close_entry;
  logic [4:0]        retry_entry;
  logic [15:0]       replay_candidates;
  logic [15:0][5:0]  head_slot;
  logic [15:0][5:0]  tail_slot;
  logic              push;
  logic [4:0]        push_entry;
  logic              check_accept;
  logic [15:0][32:0] entry_line;
  logic [15:0][1:0]  entry_way;
  logic              entry_free;
  logic              empty;
  logic [4:0]        outstanding;

  kolda_line_cam u_line_cam (
    .clk (clk), .reset_n (reset_n), .tc_group (tc_group), .tc_hit (tc_hit), .tc_line (tc_line),
    .tc_retry (tc_retry), .tc_entry (tc_entry), .victim_valid (victim_valid),
    .victim_way (victim_way), .slot_free (slot_free), .slot_index (slot_index),
    .held_ways (held_ways), .merge (merge), .alloc (alloc), .alloc_way (alloc_way),
    .overflow (overflow), .line_found (line_found), .merge_tail_slot (merge_tail_slot),
    .grant_fill (grant_fill), .fill_entry (fill_entry), .fill_beat (fill_beat),
    .grant_close (grant_close), .grant_retry (grant_retry), .close_ready (close_ready),
    .retry_ready (retry_ready), .close_entry (close_entry), .retry_entry (retry_entry),
    .retire (retire), .retire_entry (retire_entry), .start (start), .start_entry (start_entry),
    .replay_candidates (replay_candidates), .head_slot (head_slot), .tail_slot (tail_slot),
    .push (push), .push_entry (push_entry), .taken (taken), .taken_entry (taken_entry),
    .check (check), .check_id (check_id), .check_beat (check_beat),
    .check_accept (check_accept), .entry_line (entry_line), .entry_way (entry_way),
    .entry_free (entry_free), .empty (empty), .outstanding (outstanding));

  // reset in the first cycle, then free
  logic started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!reset_n);

  // the L2 takes only the miss request of a live entry, proved by the task queue
  always @(*)
    if (started && taken)
      assume (taken_entry < 5'd16 && u_line_cam.live[taken_entry]);

  // a requested entry is live, so the fill check needs no live term
  always @(*)
    if (started)
      assert ((u_line_cam.requested & ~u_line_cam.live) == 16'd0);

endmodule
