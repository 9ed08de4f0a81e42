module fill_live_replay_proof (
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
  input  logic        taken,
  input  logic [4:0]  taken_entry,
  input  logic        read_done,
  input  logic        ram_write,
  input  logic [5:0]  link_read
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
  logic              check_accept;
  logic [15:0][32:0] entry_line;
  logic [15:0][1:0]  entry_way;
  logic              entry_free;
  logic              cam_empty;
  logic [4:0]        outstanding;
  logic              replay_start;
  logic [4:0]        replay_start_entry;
  logic              read_request;
  logic [5:0]        read_slot;
  logic [5:0]        link_read_slot;
  logic [5:0]        field_read_slot;
  logic              replay_ready;
  logic              replay_busy;
  logic [31:0]       replay_mask;
  logic [223:0]      replay_offset;
  logic [5:0]        replay_warp;
  logic [7:0]        replay_reg;
  logic [2:0]        replay_size;
  logic [4:0]        replay_entry;
  logic [5:0]        replay_slot;
  logic              replay_last;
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
    .replay_mask (replay_mask), .replay_offset (replay_offset), .replay_warp (replay_warp),
    .replay_reg (replay_reg), .replay_size (replay_size), .replay_entry (replay_entry), .replay_last (replay_last),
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
    .start (replay_start), .start_entry (replay_start_entry),
    .replay_candidates (replay_candidates), .head_slot (head_slot), .tail_slot (tail_slot),
    .push (miss_push), .push_entry (miss_push_entry), .taken (taken),
    .taken_entry (taken_entry), .check (check), .check_id (check_id),
    .check_beat (check_beat), .check_accept (check_accept), .entry_line (entry_line),
    .entry_way (entry_way), .entry_free (entry_free), .empty (cam_empty),
    .outstanding (outstanding));

  // functional mode, so the replay register's gate follows capture
  kolda_replay_engine u_replay_engine (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .candidates (replay_candidates),
    .head_slot (head_slot), .tail_slot (tail_slot), .start (replay_start),
    .start_entry (replay_start_entry), .read_request (read_request), .read_slot (read_slot),
    .read_done (read_done), .ram_write (ram_write), .ram_read_data (256'd0),
    .link_read_slot (link_read_slot), .link_read (link_read),
    .field_read_slot (field_read_slot), .field_warp (6'd0), .field_reg (8'd0),
    .field_size (3'd0), .grant_replay (grant_replay), .replay_ready (replay_ready),
    .busy (replay_busy), .replay_mask (replay_mask), .replay_offset (replay_offset),
    .replay_warp (replay_warp), .replay_reg (replay_reg), .replay_size (replay_size),
    .replay_entry (replay_entry), .replay_slot (replay_slot), .replay_last (replay_last));

  // reset in the first cycle, then free
  logic started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!reset_n);

  // the group store answers only a read request
  always @(*)
    assume (!read_done || read_request);

  // CAM entry state
  logic [15:0] live, requested, closed, replay_started, ready;

  assign live = u_line_cam.live;
  assign requested = u_line_cam.requested;
  assign closed = u_line_cam.closed;
  assign replay_started = u_line_cam.started;
  assign ready = u_line_cam.ready;

  // replay pipeline: walk, read data, replay register, CO
  logic       walking;
  logic [4:0] walk_entry;
  logic       data_held;
  logic [4:0] data_entry;
  logic       data_last;
  logic       full;

  assign walking = u_replay_engine.walking;
  assign walk_entry = u_replay_engine.entry;
  assign data_held = u_replay_engine.data_valid | u_replay_engine.data_lost;
  assign data_entry = u_replay_engine.data_entry;
  assign data_last = u_replay_engine.data_last;
  assign full = u_replay_engine.full;

  // only a requested entry is released
  always @(*)
    if (started && co_replay && co_last)
      assert (co_entry < 5'd16 && requested[co_entry]);

  always @(*)
    if (started) begin
      // entry life
      assert ((closed & ~(live & requested)) == 16'd0);
      assert ((replay_started & ~closed) == 16'd0);
      assert (!close_ready || ready != 16'd0);

      // one slot kind in CO
      assert (5'(co_new) + 5'(co_held) + 5'(co_fill) + 5'(co_close) + 5'(co_retry) + 5'(co_replay) <= 5'd1);

      // every replay in flight belongs to a started entry
      assert (!(u_replay_engine.data_valid && u_replay_engine.data_lost));
      assert (replay_ready == full);
      assert (!walking || (walk_entry < 5'd16 && replay_started[walk_entry]));
      assert (!data_held || (data_entry < 5'd16 && replay_started[data_entry]));
      assert (!full || (replay_entry < 5'd16 && replay_started[replay_entry]));
      assert (!co_replay || (co_entry < 5'd16 && replay_started[co_entry]));

      // nothing of an entry follows its last replay
      if (co_replay && co_last) begin
        assert (!(full && replay_entry == co_entry));
        assert (!(data_held && data_entry == co_entry));
        assert (!(walking && walk_entry == co_entry));
      end
      if (full && replay_last) begin
        assert (!(data_held && data_entry == replay_entry));
        assert (!(walking && walk_entry == replay_entry));
      end
      if (data_held && data_last)
        assert (!(walking && walk_entry == data_entry));
    end

endmodule
