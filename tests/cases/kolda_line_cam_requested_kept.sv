module kolda_line_cam #(
  parameter int MISS_LINES = 16
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         tc_group,
  input  logic                         tc_hit,
  input  logic [32:0]                  tc_line,
  input  logic                         tc_retry,
  input  logic [4:0]                   tc_entry,
  input  logic                         victim_valid,
  input  logic [1:0]                   victim_way,
  input  logic                         slot_free,
  input  logic [5:0]                   slot_index,
  output logic [3:0]                   held_ways,
  output logic                         merge,
  output logic                         alloc,
  output logic                         alloc_way,
  output logic                         overflow,
  output logic                         line_found,
  output logic [5:0]                   merge_tail_slot,
  input  logic                         grant_fill,
  input  logic [4:0]                   fill_entry,
  input  logic [1:0]                   fill_beat,
  input  logic                         grant_close,
  input  logic                         grant_retry,
  output logic                         close_ready,
  output logic                         retry_ready,
  output logic [4:0]                   close_entry,
  output logic [4:0]                   retry_entry,
  input  logic                         retire,
  input  logic [4:0]                   retire_entry,
  input  logic                         start,
  input  logic [4:0]                   start_entry,
  output logic [MISS_LINES-1:0]        replay_candidates,
  output logic [MISS_LINES-1:0][5:0]   head_slot,
  output logic [MISS_LINES-1:0][5:0]   tail_slot,
  output logic                         push,
  output logic [4:0]                   push_entry,
  input  logic                         taken,
  input  logic [4:0]                   taken_entry,
  input  logic                         check,
  input  logic [4:0]                   check_id,
  input  logic [1:0]                   check_beat,
  output logic                         check_accept,
  output logic [MISS_LINES-1:0][32:0]  entry_line,
  output logic [MISS_LINES-1:0][1:0]   entry_way,
  output logic                         entry_free,
  output logic                         empty,
  output logic [4:0]                   outstanding
);

  // entry state
  logic [MISS_LINES-1:0]       live;
  logic [MISS_LINES-1:0]       waiting;
  logic [MISS_LINES-1:0]       has_way;
  logic [MISS_LINES-1:0]       tag_written;
  logic [MISS_LINES-1:0]       requested;
  logic [MISS_LINES-1:0]       closed;
  logic [MISS_LINES-1:0]       started;
  logic [MISS_LINES-1:0]       has_pred;
  logic [MISS_LINES-1:0]       has_succ;
  logic [MISS_LINES-1:0][4:0]  succ;
  logic [MISS_LINES-1:0][3:0]  received;
  logic [MISS_LINES-1:0][3:0]  written;

  logic [6:0]                  set;
  logic [MISS_LINES-1:0]       same_set;
  logic [MISS_LINES-1:0]       line_match;
  logic                        match_any;
  logic [MISS_LINES-1:0]       waiter;
  logic                        waiter_any;
  logic [MISS_LINES-1:0]       chain_tail;
  logic                        miss;
  logic                        alloc_wait;
  logic [MISS_LINES-1:0]       live_below;
  logic [MISS_LINES-1:0]       free_pick;
  logic [4:0]                  alloc_entry;
  logic [MISS_LINES-1:0]       alloc_select;
  logic [MISS_LINES-1:0]       load_select;
  logic [MISS_LINES-1:0]       merge_select;
  logic [MISS_LINES-1:0]       retire_select;
  logic [6:0]                  retire_set;
  logic [1:0]                  retire_way;
  logic [MISS_LINES-1:0][6:0]  retire_set_term;
  logic [MISS_LINES-1:0][1:0]  retire_way_term;
  logic [MISS_LINES-1:0]       check_term;
  logic [MISS_LINES-1:0]       handoff;
  logic [MISS_LINES-1:0]       unblock;
  logic [MISS_LINES-1:0]       ready;
  logic [MISS_LINES-1:0]       granted;
  logic [MISS_LINES-1:0]       ready_next;
  logic [MISS_LINES-1:0]       granted_next;
  logic [MISS_LINES-1:0]       ready_below;
  logic [MISS_LINES-1:0]       granted_below;
  logic [MISS_LINES-1:0]       ready_first;
  logic [MISS_LINES-1:0]       granted_first;
  logic [4:0]                  live_count;

  assign set = tc_line[6:0];

  // search by line and by set
  for (genvar entry = 0; entry < MISS_LINES; entry++) begin : g_search
    assign same_set[entry] = entry_line[entry][6:0] == set;
    assign line_match[entry] = live[entry] & ~closed[entry] & (entry_line[entry] == tc_line);
    assign waiter[entry] = waiting[entry] & same_set[entry];
    assign chain_tail[entry] = waiter[entry] & ~has_succ[entry];
  end

  assign match_any = |line_match;
  assign line_found = match_any;
  assign waiter_any = |waiter;

  always_comb begin
    held_ways = 4'd0;
    for (int entry = 0; entry < MISS_LINES; entry++) begin
      if (live[entry] & has_way[entry] & same_set[entry])
        held_ways[entry_way[entry]] = 1'b1;
    end
  end

  always_comb begin
    merge_tail_slot = 6'd0;
    for (int entry = 0; entry < MISS_LINES; entry++)
      merge_tail_slot = merge_tail_slot | ({6{line_match[entry]}} & tail_slot[entry]);
  end

  // outcome of a missed group
  assign miss = tc_group & ~tc_hit;
  assign merge = miss & match_any & slot_free;
  assign alloc = miss & ~match_any & slot_free & entry_free;
  assign alloc_way = alloc & ~waiter_any & victim_valid;
  assign alloc_wait = alloc & ~alloc_way;
  assign overflow = miss & ~merge & ~alloc;

  // free entry, lowest index
  always_comb begin
    live_below = ~live;
    for (int level = 0; level < $clog2(MISS_LINES); level++)
      live_below = live_below | (live_below << (1 << level));
  end

  assign free_pick = ~live & ~(live_below << 1);
  assign entry_free = ~&live;

  always_comb begin
    alloc_entry = 5'd0;
    for (int entry = MISS_LINES - 1; entry >= 0; entry--)
      if (free_pick[entry])
        alloc_entry = 5'(entry);
  end

  assign alloc_select = {MISS_LINES{alloc}} & free_pick;

  // The free entry takes the group's fields whether or not the group
  // allocates it, so only its control bits wait for the tag compare.
  assign load_select = {MISS_LINES{tc_group}} & free_pick;
  assign merge_select = {MISS_LINES{merge}} & line_match;

  // way handoff to the oldest waiting entry of the released entry's set
  for (genvar entry = 0; entry < MISS_LINES; entry++) begin : g_retire
    assign retire_select[entry] = retire & (retire_entry == 5'(entry));
    assign retire_set_term[entry] = {7{retire_select[entry]}} & entry_line[entry][6:0];
    assign retire_way_term[entry] = {2{retire_select[entry]}} & entry_way[entry];
  end

  always_comb begin
    retire_set = 7'd0;
    retire_way = 2'd0;
    for (int entry = 0; entry < MISS_LINES; entry++) begin
      retire_set = retire_set | retire_set_term[entry];
      retire_way = retire_way | retire_way_term[entry];
    end
  end

  for (genvar entry = 0; entry < MISS_LINES; entry++) begin : g_handoff
    assign handoff[entry] = retire & waiting[entry] & ~has_pred[entry]
                          & (entry_line[entry][6:0] == retire_set);
  end

  always_comb begin
    unblock = '0;
    for (int entry = 0; entry < MISS_LINES; entry++)
      for (int next = 0; next < MISS_LINES; next++)
        if (handoff[entry] & has_succ[entry] & (succ[entry] == 5'(next)))
          unblock[next] = 1'b1;
  end



  // miss request, in the order in which entries write their pending tags
  assign push = alloc_way | tc_retry;
  assign push_entry = tc_retry ? tc_entry : alloc_entry;

  // fill beat check
  for (genvar entry = 0; entry < MISS_LINES; entry++) begin : g_check
    assign check_term[entry] = check & (check_id == 5'(entry)) & live[entry]
                             & requested[entry] & ~received[entry][check_beat];
  end

  assign check_accept = |check_term;

  // entries
  for (genvar entry = 0; entry < MISS_LINES; entry++) begin : g_entry
    logic alloc_here;
    logic load_here;
    logic wait_here;
    logic retry_here;
    logic close_here;
    logic fill_here;
    logic taken_here;
    logic accept_here;
    logic start_here;

    assign alloc_here = alloc_select[entry];
    assign load_here = load_select[entry];
    assign wait_here = alloc_here & alloc_wait;
    assign retry_here = grant_retry & (retry_entry == 5'(entry));
    assign close_here = grant_close & (close_entry == 5'(entry));
    assign fill_here = grant_fill & (fill_entry == 5'(entry));
    assign taken_here = taken & (taken_entry == 5'(entry));
    assign accept_here = check_accept & (check_id == 5'(entry));
    assign start_here = start & (start_entry == 5'(entry));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        live[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
        has_way[entry] <= 1'b0;
        tag_written[entry] <= 1'b0;
        requested[entry] <= 1'b0;
        closed[entry] <= 1'b0;
        started[entry] <= 1'b0;
        has_pred[entry] <= 1'b0;
        has_succ[entry] <= 1'b0;
      end else if (retire_select[entry]) begin
        live[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
        has_way[entry] <= 1'b0;
        tag_written[entry] <= 1'b0;
        closed[entry] <= 1'b0;
        started[entry] <= 1'b0;
        has_pred[entry] <= 1'b0;
        has_succ[entry] <= 1'b0;
      end else if (alloc_here) begin
        live[entry] <= 1'b1;
        waiting[entry] <= wait_here;
        has_way[entry] <= ~wait_here;
        tag_written[entry] <= ~wait_here;
        has_pred[entry] <= wait_here & waiter_any;
      end else begin
        if (handoff[entry]) begin
          waiting[entry] <= 1'b0;
          has_way[entry] <= 1'b1;
        end
        if (unblock[entry])
          has_pred[entry] <= 1'b0;
        if (alloc_wait & chain_tail[entry])
          has_succ[entry] <= 1'b1;
        if (retry_here)
          tag_written[entry] <= 1'b1;
        if (taken_here)
          requested[entry] <= 1'b1;
        if (close_here)
          closed[entry] <= 1'b1;
        if (start_here)
          started[entry] <= 1'b1;
      end
    end

    // beats, cleared while the entry is free
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        received[entry] <= 4'd0;
        written[entry] <= 4'd0;
      end else if (load_here) begin
        received[entry] <= 4'd0;
        written[entry] <= 4'd0;
      end else begin
        if (accept_here)
          received[entry][check_beat] <= 1'b1;
        if (fill_here)
          written[entry][fill_beat] <= 1'b1;
      end
    end

    // A chain tail has no successor yet, so its succ field can be written
    // by every group and counts only once has_succ is set.
    always_ff @(posedge clk) begin
      if (load_here) begin
        entry_line[entry] <= tc_line;
        entry_way[entry] <= victim_way;
        head_slot[entry] <= slot_index;
        tail_slot[entry] <= slot_index;
      end else begin
        if (handoff[entry])
          entry_way[entry] <= retire_way;
        if (merge_select[entry])
          tail_slot[entry] <= slot_index;
      end
      if (tc_group & chain_tail[entry])
        succ[entry] <= alloc_entry;
    end

    assign ready[entry] = live[entry] & requested[entry] & (&written[entry]) & ~closed[entry];
    assign granted[entry] = live[entry] & has_way[entry] & ~tag_written[entry];
    assign replay_candidates[entry] = closed[entry] & ~started[entry];

    // state after this cycle, for the registered flags
    assign ready_next[entry] = live[entry] & ~retire_select[entry] & requested[entry]
                             & ((written[entry] | ({4{fill_here}} & (4'd1 << fill_beat))) == 4'hf)
                             & ~closed[entry] & ~close_here;
    assign granted_next[entry] = (granted[entry] & ~retry_here) | handoff[entry];
  end

  // picks for the closing tag write and the retry, lowest index first
  always_comb begin
    ready_below = ready;
    granted_below = granted;
    for (int level = 0; level < $clog2(MISS_LINES); level++) begin
      ready_below = ready_below | (ready_below << (1 << level));
      granted_below = granted_below | (granted_below << (1 << level));
    end
  end

  assign ready_first = ready & ~(ready_below << 1);
  assign granted_first = granted & ~(granted_below << 1);

  always_comb begin
    close_entry = 5'd0;
    retry_entry = 5'd0;
    for (int entry = 0; entry < MISS_LINES; entry++) begin
      close_entry = close_entry | ({5{ready_first[entry]}} & 5'(entry));
      retry_entry = retry_entry | ({5{granted_first[entry]}} & 5'(entry));
    end
  end

  // The live count is taken from the registers, so OUTSTANDING follows an
  // allocation or a release one cycle later.
  always_comb begin
    live_count = 5'd0;
    for (int entry = 0; entry < MISS_LINES; entry++)
      live_count = live_count + 5'(live[entry]);
  end

  // registered flags and status
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      close_ready <= 1'b0;
      retry_ready <= 1'b0;
      empty <= 1'b1;
      outstanding <= 5'd0;
    end else begin
      close_ready <= |ready_next;
      retry_ready <= |granted_next;
      empty <= ~(|(live & ~retire_select) | alloc);
      outstanding <= live_count;
    end
  end

endmodule
