module fill_live_queue_proof (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tc_hit,
  input  logic        victim_valid,
  input  logic [1:0]  victim_way,
  input  logic        slot_free,
  input  logic [5:0]  slot_index,
  input  logic        check,
  input  logic [4:0]  check_id,
  input  logic [1:0]  check_beat,
  input  logic        fill_ready,
  input  logic [4:0]  fill_entry,
  input  logic [1:0]  fill_beat,
  input  logic        held_ready,
  input  logic [32:0] held_line,
  input  logic        request_ready,
  input  logic        new_blocked,
  input  logic        issue_hold,
  input  logic        new_any,
  input  logic [32:0] new_line,
  input  logic        replay_ready,
  input  logic [4:0]  replay_entry,
  input  logic        replay_last,
  input  logic        start,
  input  logic [4:0]  start_entry,
  input  logic        miss_ready
);

  logic [3:0]        held_ways;
  logic              merge;
  logic              alloc;
  logic              alloc_way;
  logic              overflow;
  logic              line_found;
  logic [5:0]        merge_tail_slot;
  logic              grant_fill, grant_close, grant_retry, grant_held, grant_replay, grant_new;
  logic              close_ready;
  logic              retry_ready;
  logic [4:0]        close_entry;
  logic [4:0]        retry_entry;
  logic [15:0]       replay_candidates;
  logic [15:0][5:0]  head_slot;
  logic [15:0][5:0]  tail_slot;
  logic              miss_push;
  logic [4:0]        miss_push_entry;
  logic              miss_valid;
  logic [32:0]       miss_addr;
  logic [4:0]        miss_id;
  logic              miss_taken;
  logic [4:0]        miss_taken_entry;
  logic              miss_queue_empty;
  logic              check_accept;
  logic [15:0][32:0] entry_line;
  logic [15:0][1:0]  entry_way;
  logic              entry_free;
  logic              cam_empty;
  logic [4:0]        outstanding;
  logic              tag_read_enable;
  logic [6:0]        tag_read_set;
  logic              co_valid, co_new, co_held, co_fill, co_close, co_retry, co_replay;
  logic [31:0]       co_mask;
  logic [223:0]      co_offset;
  logic [32:0]       co_line;
  logic [1:0]        co_way;
  logic [5:0]        co_warp;
  logic [7:0]        co_reg;
  logic [2:0]        co_size;
  logic [4:0]        co_entry;
  logic              co_last;
  logic [1:0]        co_beat;
  logic [1:0]        co_fill_index;
  logic              co_held_index;

  kolda_issue_arbiter u_issue_arbiter (
    .clk (clk), .reset_n (reset_n), .fill_ready (fill_ready), .close_ready (close_ready),
    .retry_ready (retry_ready), .held_ready (held_ready), .replay_ready (replay_ready),
    .request_ready (request_ready), .new_blocked (new_blocked), .issue_hold (issue_hold),
    .grant_fill (grant_fill), .grant_close (grant_close), .grant_retry (grant_retry),
    .grant_held (grant_held), .grant_replay (grant_replay), .grant_new (grant_new),
    .new_any (new_any), .new_mask (32'd0), .new_line (new_line), .new_offset (224'd0),
    .new_warp (6'd0), .new_reg (8'd0), .new_size (3'd0),
    .held_mask (32'd0), .held_line (held_line), .held_offset (224'd0), .held_warp (6'd0),
    .held_reg (8'd0), .held_size (3'd0), .held_index (1'b0),
    .replay_mask (32'd0), .replay_offset (224'd0), .replay_warp (6'd0), .replay_reg (8'd0),
    .replay_size (3'd0), .replay_entry (replay_entry), .replay_last (replay_last),
    .fill_entry (fill_entry), .fill_beat (fill_beat), .fill_index (2'd0),
    .close_entry (close_entry), .retry_entry (retry_entry),
    .entry_line (entry_line), .entry_way (entry_way),
    .tag_read_enable (tag_read_enable), .tag_read_set (tag_read_set),
    .co_valid (co_valid), .co_new (co_new), .co_held (co_held), .co_fill (co_fill),
    .co_close (co_close), .co_retry (co_retry), .co_replay (co_replay), .co_mask (co_mask),
    .co_offset (co_offset), .co_line (co_line), .co_way (co_way), .co_warp (co_warp),
    .co_reg (co_reg), .co_size (co_size), .co_entry (co_entry), .co_last (co_last),
    .co_beat (co_beat), .co_fill_index (co_fill_index), .co_held_index (co_held_index));

  kolda_line_cam u_line_cam (
    .clk (clk), .reset_n (reset_n), .tc_group (co_new | co_held), .tc_hit (tc_hit),
    .tc_line (co_line), .tc_retry (co_retry), .tc_entry (co_entry),
    .victim_valid (victim_valid), .victim_way (victim_way), .slot_free (slot_free),
    .slot_index (slot_index), .held_ways (held_ways), .merge (merge), .alloc (alloc),
    .alloc_way (alloc_way), .overflow (overflow), .line_found (line_found),
    .merge_tail_slot (merge_tail_slot), .grant_fill (grant_fill), .fill_entry (fill_entry),
    .fill_beat (fill_beat), .grant_close (grant_close), .grant_retry (grant_retry),
    .close_ready (close_ready), .retry_ready (retry_ready), .close_entry (close_entry),
    .retry_entry (retry_entry), .retire (co_replay & co_last), .retire_entry (co_entry),
    .start (start), .start_entry (start_entry),
    .replay_candidates (replay_candidates), .head_slot (head_slot), .tail_slot (tail_slot),
    .push (miss_push), .push_entry (miss_push_entry), .taken (miss_taken),
    .taken_entry (miss_taken_entry), .check (check), .check_id (check_id),
    .check_beat (check_beat), .check_accept (check_accept), .entry_line (entry_line),
    .entry_way (entry_way), .entry_free (entry_free), .empty (cam_empty),
    .outstanding (outstanding));

  kolda_miss_queue u_miss_queue (
    .clk (clk), .reset_n (reset_n), .push (miss_push), .push_entry (miss_push_entry),
    .entry_line (entry_line), .miss_valid (miss_valid), .miss_ready (miss_ready),
    .miss_addr (miss_addr), .miss_id (miss_id), .taken (miss_taken),
    .taken_entry (miss_taken_entry), .empty (miss_queue_empty));

  // reset in the first cycle, then free
  logic started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!reset_n);

  // CAM entry state
  logic [15:0] live, requested, tag_written, has_way, waiting, granted;
  logic [15:0] queued_line;

  assign live = u_line_cam.live;
  assign requested = u_line_cam.requested;
  assign tag_written = u_line_cam.tag_written;
  assign has_way = u_line_cam.has_way;
  assign waiting = u_line_cam.waiting;
  assign granted = u_line_cam.granted;
  assign queued_line = live & tag_written & ~requested;

  // only a requested entry is released, proved by the task replay
  always @(*)
    if (started && co_replay && co_last)
      assume (co_entry < 5'd16 && requested[co_entry]);

  // miss queue contents
  logic [15:0][4:0] queue;
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [4:0]       count;
  logic [15:0]      occupied;

  assign queue = u_miss_queue.queue;
  assign head = u_miss_queue.head;
  assign tail = u_miss_queue.tail;
  assign count = u_miss_queue.count;

  for (genvar place = 0; place < 16; place++) begin : g_place
    logic [3:0] distance;
    assign distance = 4'(place) - head;
    assign occupied[place] = {1'b0, distance} < count;
  end

  // lines in the queue, the output register and the retry in TC
  logic [17:0][4:0] copy_entry;
  logic [17:0]      copy_valid;
  logic [4:0]       copies_total;
  logic [4:0]       queued_total;

  always_comb begin
    for (int place = 0; place < 16; place++) begin
      copy_entry[place] = queue[place];
      copy_valid[place] = occupied[place];
    end
    copy_entry[16] = miss_id;
    copy_valid[16] = miss_valid;
    copy_entry[17] = co_entry;
    copy_valid[17] = co_retry;
    copies_total = 5'(miss_valid) + 5'(co_retry) + count;
    queued_total = 5'd0;
    for (int entry = 0; entry < 16; entry++)
      queued_total = queued_total + 5'(queued_line[entry]);
  end

  // the L2 takes only the miss request of a live entry
  always @(*)
    if (started && miss_taken)
      assert (miss_taken_entry < 5'd16 && live[miss_taken_entry]);

  always @(*)
    if (started) begin
      // entry life
      assert ((requested & ~(live & tag_written)) == 16'd0);
      assert ((tag_written & ~(live & has_way)) == 16'd0);
      assert ((waiting & ~(live & ~has_way)) == 16'd0);
      assert (!retry_ready || granted != 16'd0);

      // one slot kind in CO
      assert (5'(co_new) + 5'(co_held) + 5'(co_fill) + 5'(co_close) + 5'(co_retry) + 5'(co_replay) <= 5'd1);

      // Each copy is of a written, unrequested entry and no entry has two. The
      // copies also count those entries, so a push never finds the queue full.
      assert (count <= 5'd16);
      assert (tail == head + count[3:0]);
      for (int copy = 0; copy < 18; copy++)
        assert (!copy_valid[copy] || (copy_entry[copy] < 5'd16 && queued_line[copy_entry[copy]]));
      for (int copy = 0; copy < 18; copy++)
        for (int other = copy + 1; other < 18; other++)
          assert (!(copy_valid[copy] && copy_valid[other] && copy_entry[copy] == copy_entry[other]));
      assert (copies_total == queued_total);
    end

endmodule
