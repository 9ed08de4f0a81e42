module kolda_lsu #(
  parameter int MISS_LINES = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1279:0] req_addr,
  input  logic [31:0]   req_mask,
  input  logic [5:0]    req_warp,
  input  logic [7:0]    req_reg,
  input  logic [2:0]    req_size,
  output logic          wb_valid,
  output logic [1023:0] wb_data,
  output logic [31:0]   wb_mask,
  output logic [5:0]    wb_warp,
  output logic [7:0]    wb_reg,
  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [32:0]   miss_addr,
  output logic [4:0]    miss_id,
  input  logic          fill_valid,
  input  logic [4:0]    fill_id,
  input  logic [1:0]    fill_beat,
  input  logic [255:0]  fill_data,
  output logic          fill_credit,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out
);

  logic reset_n;

  // configuration and status
  logic cfg_enable;
  logic cfg_invalidate;
  logic core_in_reset;
  logic invalidate_pending;
  logic invalidate_busy;
  logic idle;
  logic [4:0] outstanding;

  // request buffer and coalescer
  logic                        request_accepted;
  logic                        request_ready;
  logic                        request_empty;
  logic [1279:0]               head_addr;
  logic [31:0]                 head_mask;
  logic [5:0]                  head_warp;
  logic [7:0]                  head_reg;
  logic [2:0]                  head_size;
  logic                        new_any;
  logic [31:0]                 new_mask;
  logic [31:0]                 remaining;
  logic                        last;
  logic [32:0]                 new_line;
  logic [223:0]                new_offset;
  logic [5:0]                  new_warp;
  logic [7:0]                  new_reg;
  logic [2:0]                  new_size;

  // issue
  logic grant_fill;
  logic grant_close;
  logic grant_retry;
  logic grant_held;
  logic grant_replay;
  logic grant_new;
  logic issue_hold;
  logic new_blocked;
  logic tag_read_enable;
  logic [6:0] tag_read_set;

  // CO stage registers
  logic         co_valid;
  logic         co_new;
  logic         co_held;
  logic         co_fill;
  logic         co_close;
  logic         co_retry;
  logic         co_replay;
  logic [31:0]  co_mask;
  logic [223:0] co_offset;
  logic [32:0]  co_line;
  logic [1:0]   co_way;
  logic [5:0]   co_warp;
  logic [7:0]   co_reg;
  logic [2:0]   co_size;
  logic [4:0]   co_entry;
  logic         co_last;
  logic [1:0]   co_beat;
  logic [1:0]   co_fill_index;
  logic         co_held_index;

  // tags
  logic [1:0][63:0] tag_read_data;
  logic [1:0]       tag_write_enable;
  logic [6:0]       tag_write_set;
  logic [63:0]      tag_write_mask;
  logic [63:0]      tag_write_data;
  logic             hit;
  logic [1:0]       hit_way;
  logic             victim_valid;
  logic [1:0]       victim_way;
  logic             sweep_write;
  logic [6:0]       sweep_set;

  // line CAM
  logic [3:0]                         held_ways;
  logic                               merge;
  logic                               alloc;
  logic                               alloc_way;
  logic                               overflow;
  logic                               line_found;
  logic [5:0]                         merge_tail_slot;
  logic                               close_ready;
  logic                               retry_ready;
  logic [4:0]                         close_entry;
  logic [4:0]                         retry_entry;
  logic [MISS_LINES-1:0]              replay_candidates;
  logic [MISS_LINES-1:0][5:0]         head_slot;
  logic [MISS_LINES-1:0][5:0]         tail_slot;
  logic                               miss_push;
  logic [4:0]                         miss_push_entry;
  logic                               miss_taken;
  logic [4:0]                         miss_taken_entry;
  logic [MISS_LINES-1:0][32:0]        entry_line;
  logic [MISS_LINES-1:0][1:0]         entry_way;
  logic                               entry_free;
  logic                               cam_empty;
  logic                               miss_queue_empty;

  // lane groups and replay
  logic         slot_free;
  logic [5:0]   slot_index;
  logic         slot_free_flag;
  logic         group_read_request;
  logic [5:0]   group_read_slot;
  logic         group_read_done;
  logic [5:0]   link_read_slot;
  logic [5:0]   link_read;
  logic [5:0]   field_read_slot;
  logic [5:0]   field_warp;
  logic [7:0]   field_reg;
  logic [2:0]   field_size;
  logic         group_ram_enable;
  logic         group_ram_write_enable;
  logic [5:0]   group_ram_address;
  logic [255:0] group_ram_write_data;
  logic [255:0] group_ram_read_data;
  logic         replay_start;
  logic [4:0]   replay_start_entry;
  logic         replay_ready;
  logic         replay_busy;
  logic [31:0]  replay_mask;
  logic [223:0] replay_offset;
  logic [5:0]   replay_warp;
  logic [7:0]   replay_reg;
  logic [2:0]   replay_size;
  logic [4:0]   replay_entry;
  logic [5:0]   replay_slot;
  logic         replay_last;

  // overflow buffer
  logic         held_ready;
  logic         held_index;
  logic [31:0]  held_mask;
  logic [223:0] held_offset;
  logic [32:0]  held_line;
  logic [5:0]   held_warp;
  logic [7:0]   held_reg;
  logic [2:0]   held_size;
  logic         overflow_not_empty;
  logic         overflow_empty;

  // fills
  logic         fill_check;
  logic [4:0]   fill_check_id;
  logic [1:0]   fill_check_beat;
  logic         fill_check_accept;
  logic         fill_ready;
  logic [4:0]   fill_head_id;
  logic [1:0]   fill_head_beat;
  logic [1:0]   fill_head_index;
  logic [255:0] fill_tc_data;
  logic         fill_empty;

  // slices
  logic             tc_read;
  logic [1:0]       tc_way;
  logic             slice_reset_n;
  logic [3:0]       cmd_valid;
  logic [3:0]       cmd_write;
  logic [3:0][6:0]  cmd_set;
  logic [3:0][1:0]  cmd_way;
  logic [3:0][31:0] cmd_mask;
  logic [3:0][159:0] cmd_offset;
  logic [3:0][2:0]  cmd_size;
  logic [3:0][255:0] cmd_fill_data;
  logic [3:0][1023:0] rsp_data;
  logic             writeback_busy;

  // events
  logic ev_request;
  logic ev_line;
  logic ev_hit;
  logic ev_miss;
  logic ev_merge;
  logic ev_fill_beat;
  logic ev_replay;
  logic ev_dropped_beat;

  kolda_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  kolda_reg_block u_reg_block (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .clk             (clk),
    .reset_n         (reset_n),
    .core_in_reset   (core_in_reset),
    .scan_en         (scan_en),
    .ev_request      (ev_request),
    .ev_line         (ev_line),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_merge        (ev_merge),
    .ev_fill_beat    (ev_fill_beat),
    .ev_replay       (ev_replay),
    .ev_dropped_beat (ev_dropped_beat),
    .outstanding     (outstanding),
    .idle            (idle),
    .invalidate_busy (invalidate_busy),
    .cfg_enable      (cfg_enable),
    .cfg_invalidate  (cfg_invalidate)
  );

  // accept and coalesce
  kolda_request_buffer u_request_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .accept_enable (cfg_enable & ~core_in_reset),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_mask      (req_mask),
    .req_warp      (req_warp),
    .req_reg       (req_reg),
    .req_size      (req_size),
    .issue         (grant_new),
    .remaining     (remaining),
    .last          (last),
    .accepted      (request_accepted),
    .not_empty     (request_ready),
    .empty         (request_empty),
    .head_addr     (head_addr),
    .head_mask     (head_mask),
    .head_warp     (head_warp),
    .head_reg      (head_reg),
    .head_size     (head_size)
  );

  kolda_coalescer u_coalescer (
    .head_addr   (head_addr),
    .head_mask   (head_mask),
    .head_warp   (head_warp),
    .head_reg    (head_reg),
    .head_size   (head_size),
    .any_active  (new_any),
    .group_mask  (new_mask),
    .remaining   (remaining),
    .last        (last),
    .leader_line (new_line),
    .offset      (new_offset),
    .warp        (new_warp),
    .register    (new_reg),
    .size        (new_size)
  );

  // issue
  assign new_blocked = overflow_not_empty | invalidate_pending;

  kolda_issue_arbiter #(
    .MISS_LINES (MISS_LINES)
  ) u_issue_arbiter (
    .clk             (clk),
    .reset_n         (reset_n),
    .fill_ready      (fill_ready),
    .close_ready     (close_ready),
    .retry_ready     (retry_ready),
    .held_ready      (held_ready),
    .replay_ready    (replay_ready),
    .request_ready   (request_ready),
    .new_blocked     (new_blocked),
    .issue_hold      (issue_hold),
    .grant_fill      (grant_fill),
    .grant_close     (grant_close),
    .grant_retry     (grant_retry),
    .grant_held      (grant_held),
    .grant_replay    (grant_replay),
    .grant_new       (grant_new),
    .new_any         (new_any),
    .new_mask        (new_mask),
    .new_line        (new_line),
    .new_offset      (new_offset),
    .new_warp        (new_warp),
    .new_reg         (new_reg),
    .new_size        (new_size),
    .held_mask       (held_mask),
    .held_line       (held_line),
    .held_offset     (held_offset),
    .held_warp       (held_warp),
    .held_reg        (held_reg),
    .held_size       (held_size),
    .held_index      (held_index),
    .replay_mask     (replay_mask),
    .replay_offset   (replay_offset),
    .replay_warp     (replay_warp),
    .replay_reg      (replay_reg),
    .replay_size     (replay_size),
    .replay_entry    (replay_entry),
    .replay_last     (replay_last),
    .fill_entry      (fill_head_id),
    .fill_beat       (fill_head_beat),
    .fill_index      (fill_head_index),
    .close_entry     (close_entry),
    .retry_entry     (retry_entry),
    .entry_line      (entry_line),
    .entry_way       (entry_way),
    .tag_read_enable (tag_read_enable),
    .tag_read_set    (tag_read_set),
    .co_valid        (co_valid),
    .co_new          (co_new),
    .co_held         (co_held),
    .co_fill         (co_fill),
    .co_close        (co_close),
    .co_retry        (co_retry),
    .co_replay       (co_replay),
    .co_mask         (co_mask),
    .co_offset       (co_offset),
    .co_line         (co_line),
    .co_way          (co_way),
    .co_warp         (co_warp),
    .co_reg          (co_reg),
    .co_size         (co_size),
    .co_entry        (co_entry),
    .co_last         (co_last),
    .co_beat         (co_beat),
    .co_fill_index   (co_fill_index),
    .co_held_index   (co_held_index)
  );

  // tags
  for (genvar macro = 0; macro < 2; macro++) begin : g_tag
    kolda_tag_ram u_tag_ram (
      .clk           (clk),
      .read_enable   (tag_read_enable),
      .read_address  (tag_read_set),
      .read_data     (tag_read_data[macro]),
      .write_enable  (tag_write_enable[macro]),
      .write_address (tag_write_set),
      .write_mask    (tag_write_mask),
      .write_data    (tag_write_data)
    );
  end

  kolda_tag_stage u_tag_stage (
    .clk              (clk),
    .reset_n          (reset_n),
    .co_new           (co_new),
    .co_held          (co_held),
    .co_retry         (co_retry),
    .co_close         (co_close),
    .co_line          (co_line),
    .co_way           (co_way),
    .tag_read_data    (tag_read_data),
    .held_ways        (held_ways),
    .alloc_way        (alloc_way),
    .sweep_write      (sweep_write),
    .sweep_set        (sweep_set),
    .hit              (hit),
    .hit_way          (hit_way),
    .victim_valid     (victim_valid),
    .victim_way       (victim_way),
    .tag_write_enable (tag_write_enable),
    .tag_write_set    (tag_write_set),
    .tag_write_mask   (tag_write_mask),
    .tag_write_data   (tag_write_data)
  );

  kolda_tag_clear u_tag_clear (
    .clk                (clk),
    .reset_n            (reset_n),
    .invalidate         (cfg_invalidate),
    .cam_empty          (cam_empty),
    .overflow_empty     (overflow_empty),
    .tc_busy            (co_valid),
    .sweep_write        (sweep_write),
    .sweep_set          (sweep_set),
    .issue_hold         (issue_hold),
    .invalidate_pending (invalidate_pending),
    .invalidate_busy    (invalidate_busy),
    .core_in_reset      (core_in_reset)
  );

  // misses
  kolda_line_cam #(
    .MISS_LINES (MISS_LINES)
  ) u_line_cam (
    .clk                  (clk),
    .reset_n              (reset_n),
    .tc_group             (co_new | co_held),
    .tc_hit               (hit),
    .tc_line              (co_line),
    .tc_retry             (co_retry),
    .tc_entry             (co_entry),
    .victim_valid         (victim_valid),
    .victim_way           (victim_way),
    .slot_free            (slot_free),
    .slot_index           (slot_index),
    .held_ways            (held_ways),
    .merge                (merge),
    .alloc                (alloc),
    .alloc_way            (alloc_way),
    .overflow             (overflow),
    .line_found           (line_found),
    .merge_tail_slot      (merge_tail_slot),
    .grant_fill           (grant_fill),
    .fill_entry           (fill_head_id),
    .fill_beat            (fill_head_beat),
    .grant_close          (grant_close),
    .grant_retry          (grant_retry),
    .close_ready          (close_ready),
    .retry_ready          (retry_ready),
    .close_entry          (close_entry),
    .retry_entry          (retry_entry),
    .retire               (co_replay & co_last),
    .retire_entry         (co_entry),
    .start                (replay_start),
    .start_entry          (replay_start_entry),
    .replay_candidates    (replay_candidates),
    .head_slot            (head_slot),
    .tail_slot            (tail_slot),
    .push                 (miss_push),
    .push_entry           (miss_push_entry),
    .taken                (miss_taken),
    .taken_entry          (miss_taken_entry),
    .check                (fill_check),
    .check_id             (fill_check_id),
    .check_beat           (fill_check_beat),
    .check_accept         (fill_check_accept),
    .entry_line           (entry_line),
    .entry_way            (entry_way),
    .entry_free           (entry_free),
    .empty                (cam_empty),
    .outstanding          (outstanding)
  );

  kolda_overflow_buffer u_overflow_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .load         (co_new),
    .push         (co_new & overflow),
    .mask         (co_mask),
    .offset       (co_offset),
    .line         (co_line),
    .warp         (co_warp),
    .register     (co_reg),
    .size         (co_size),
    .retried      (co_held),
    .retry_failed (overflow),
    .retry_index  (co_held_index),
    .entry_free   (entry_free),
    .slot_free    (slot_free_flag),
    .grant_held   (grant_held),
    .held_ready   (held_ready),
    .held_index   (held_index),
    .held_mask    (held_mask),
    .held_offset  (held_offset),
    .held_line    (held_line),
    .held_warp    (held_warp),
    .held_reg     (held_reg),
    .held_size    (held_size),
    .not_empty    (overflow_not_empty),
    .empty        (overflow_empty)
  );

  kolda_miss_queue #(
    .MISS_LINES (MISS_LINES)
  ) u_miss_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .push        (miss_push),
    .push_entry  (miss_push_entry),
    .entry_line  (entry_line),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_addr   (miss_addr),
    .miss_id     (miss_id),
    .taken       (miss_taken),
    .taken_entry (miss_taken_entry),
    .empty       (miss_queue_empty)
  );

  // lane groups and replays
  kolda_group_store u_group_store (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .group            (co_new | co_held),
    .take             (merge | alloc),
    .link             ((co_new | co_held) & line_found),
    .link_slot        (merge_tail_slot),
    .mask             (co_mask),
    .offset           (co_offset),
    .warp             (co_warp),
    .register         (co_reg),
    .size             (co_size),
    .slot_free        (slot_free),
    .slot_index       (slot_index),
    .free_flag        (slot_free_flag),
    .retire          (grant_replay),
    .retire_slot     (replay_slot),
    .read_request     (group_read_request),
    .read_slot        (group_read_slot),
    .read_done        (group_read_done),
    .link_read_slot   (link_read_slot),
    .link_read        (link_read),
    .field_read_slot  (field_read_slot),
    .field_warp       (field_warp),
    .field_reg        (field_reg),
    .field_size       (field_size),
    .ram_enable       (group_ram_enable),
    .ram_write_enable (group_ram_write_enable),
    .ram_address      (group_ram_address),
    .ram_write_data   (group_ram_write_data)
  );

  kolda_group_ram u_group_ram (
    .clk          (clk),
    .enable       (group_ram_enable),
    .write_enable (group_ram_write_enable),
    .address      (group_ram_address),
    .write_data   (group_ram_write_data),
    .read_data    (group_ram_read_data)
  );

  kolda_replay_engine #(
    .MISS_LINES (MISS_LINES)
  ) u_replay_engine (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .candidates      (replay_candidates),
    .head_slot       (head_slot),
    .tail_slot       (tail_slot),
    .start           (replay_start),
    .start_entry     (replay_start_entry),
    .read_request    (group_read_request),
    .read_slot       (group_read_slot),
    .read_done       (group_read_done),
    .ram_write       (group_ram_write_enable),
    .ram_read_data   (group_ram_read_data),
    .link_read_slot  (link_read_slot),
    .link_read       (link_read),
    .field_read_slot (field_read_slot),
    .field_warp      (field_warp),
    .field_reg       (field_reg),
    .field_size      (field_size),
    .grant_replay    (grant_replay),
    .replay_ready    (replay_ready),
    .busy            (replay_busy),
    .replay_mask     (replay_mask),
    .replay_offset   (replay_offset),
    .replay_warp     (replay_warp),
    .replay_reg      (replay_reg),
    .replay_size     (replay_size),
    .replay_entry    (replay_entry),
    .replay_slot     (replay_slot),
    .replay_last     (replay_last)
  );

  // fills
  kolda_fill_buffer u_fill_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .link_enable  (~core_in_reset),
    .check        (fill_check),
    .check_id     (fill_check_id),
    .check_beat   (fill_check_beat),
    .check_accept (fill_check_accept),
    .grant_fill   (grant_fill),
    .fill_ready   (fill_ready),
    .head_id      (fill_head_id),
    .head_beat    (fill_head_beat),
    .head_index   (fill_head_index),
    .tc_fill      (co_fill),
    .tc_index     (co_fill_index),
    .tc_data      (fill_tc_data),
    .empty        (fill_empty)
  );

  // slice commands
  assign tc_read = hit | co_replay;
  assign tc_way = co_new | co_held ? hit_way : co_way;

  for (genvar slice = 0; slice < 4; slice++) begin : g_command
    kolda_slice_command #(
      .SECTOR (2'(slice))
    ) u_command (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .read          (tc_read),
      .fill          (co_fill),
      .fill_beat     (co_beat),
      .set           (co_line[6:0]),
      .way           (tc_way),
      .mask          (co_mask),
      .offset        (co_offset),
      .size          (co_size),
      .fill_data     (fill_tc_data),
      .cmd_valid     (cmd_valid[slice]),
      .cmd_write     (cmd_write[slice]),
      .cmd_set       (cmd_set[slice]),
      .cmd_way       (cmd_way[slice]),
      .cmd_mask      (cmd_mask[slice]),
      .cmd_offset    (cmd_offset[slice]),
      .cmd_size      (cmd_size[slice]),
      .cmd_fill_data (cmd_fill_data[slice])
    );
  end

  // The slices' synchronous reset is a register cleared with the internal
  // reset and set one cycle after its release.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      slice_reset_n <= 1'b0;
    else
      slice_reset_n <= 1'b1;
  end

  kolda_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_write     (cmd_write[0]),
    .cmd_set       (cmd_set[0]),
    .cmd_way       (cmd_way[0]),
    .cmd_mask      (cmd_mask[0]),
    .cmd_offset    (cmd_offset[0]),
    .cmd_size      (cmd_size[0]),
    .cmd_fill_data (cmd_fill_data[0]),
    .rsp_data      (rsp_data[0])
  );

  kolda_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_write     (cmd_write[1]),
    .cmd_set       (cmd_set[1]),
    .cmd_way       (cmd_way[1]),
    .cmd_mask      (cmd_mask[1]),
    .cmd_offset    (cmd_offset[1]),
    .cmd_size      (cmd_size[1]),
    .cmd_fill_data (cmd_fill_data[1]),
    .rsp_data      (rsp_data[1])
  );

  kolda_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_write     (cmd_write[2]),
    .cmd_set       (cmd_set[2]),
    .cmd_way       (cmd_way[2]),
    .cmd_mask      (cmd_mask[2]),
    .cmd_offset    (cmd_offset[2]),
    .cmd_size      (cmd_size[2]),
    .cmd_fill_data (cmd_fill_data[2]),
    .rsp_data      (rsp_data[2])
  );

  kolda_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_write     (cmd_write[3]),
    .cmd_set       (cmd_set[3]),
    .cmd_way       (cmd_way[3]),
    .cmd_mask      (cmd_mask[3]),
    .cmd_offset    (cmd_offset[3]),
    .cmd_size      (cmd_size[3]),
    .cmd_fill_data (cmd_fill_data[3]),
    .rsp_data      (rsp_data[3])
  );

  // spine chains are stitched by the flow
  assign scan_out[20:16] = 5'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in[20:16];

  // writeback
  kolda_writeback u_writeback (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .clear    (core_in_reset),
    .read     (tc_read),
    .mask     (co_mask),
    .warp     (co_warp),
    .register (co_reg),
    .rsp_data (rsp_data),
    .busy     (writeback_busy),
    .wb_valid (wb_valid),
    .wb_data  (wb_data),
    .wb_mask  (wb_mask),
    .wb_warp  (wb_warp),
    .wb_reg   (wb_reg)
  );

  // events and status for the register block
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ev_request <= 1'b0;
      ev_line <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_merge <= 1'b0;
      ev_fill_beat <= 1'b0;
      ev_replay <= 1'b0;
      ev_dropped_beat <= 1'b0;
      idle <= 1'b0;
    end else begin
      ev_request <= request_accepted;
      ev_line <= co_new;
      ev_hit <= hit;
      ev_miss <= alloc;
      ev_merge <= merge;
      ev_fill_beat <= fill_check & fill_check_accept;
      ev_replay <= co_replay;
      ev_dropped_beat <= fill_check & ~fill_check_accept;
      idle <= request_empty & ~request_accepted & ~co_valid & ~writeback_busy & cam_empty
            & overflow_empty & fill_empty & ~fill_valid & miss_queue_empty & ~replay_busy
            & ~core_in_reset & ~invalidate_pending;
    end
  end

endmodule
