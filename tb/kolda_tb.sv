`timescale 1ns/1ps

module kolda_tb;

  localparam int LANES = 32;
  localparam int MISS_LINES = 16;
  localparam int FILL_CREDITS = 4;
  localparam int TAG_CLEAR_CYCLES = 128;
  localparam int L2_SLOTS = 64;
  localparam int MAX_REPORTED = 40;

  localparam logic [11:0] REG_CONFIG = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_OUTSTANDING = 12'h008;
  localparam logic [11:0] REG_REQUESTS = 12'h010;
  localparam logic [11:0] REG_LINES = 12'h014;
  localparam logic [11:0] REG_HITS = 12'h018;
  localparam logic [11:0] REG_MISSES = 12'h01C;
  localparam logic [11:0] REG_MERGES = 12'h020;
  localparam logic [11:0] REG_FILL_BEATS = 12'h024;
  localparam logic [11:0] REG_REPLAYS = 12'h028;
  localparam logic [11:0] REG_DROPPED_BEATS = 12'h02C;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_ORIGIN = 0.73;

  typedef struct packed {
    logic [1279:0] addr;
    logic [31:0] mask;
    logic [5:0] warp;
    logic [7:0] dest;
    logic [2:0] size;
  } request_t;

  // clocks and resets
  real clk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // dut ports
  logic req_valid;
  logic req_ready;
  logic [1279:0] req_addr;
  logic [31:0] req_mask;
  logic [5:0] req_warp;
  logic [7:0] req_reg;
  logic [2:0] req_size;
  logic wb_valid;
  logic [1023:0] wb_data;
  logic [31:0] wb_mask;
  logic [5:0] wb_warp;
  logic [7:0] wb_reg;
  logic miss_valid;
  logic miss_ready;
  logic [32:0] miss_addr;
  logic [4:0] miss_id;
  logic fill_valid;
  logic [4:0] fill_id;
  logic [1:0] fill_beat;
  logic [255:0] fill_data;
  logic fill_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  kolda_lsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_mask(req_mask),
    .req_warp(req_warp),
    .req_reg(req_reg),
    .req_size(req_size),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_mask(wb_mask),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // bench state
  // declaration values hold from time 0, before any clock edge, whatever the start state
  logic bench_running = 1'b0;
  logic checks_armed = 1'b0;
  string test_name;
  int errors;
  longint cycle;
  logic [31:0] rng_state;
  logic core_ready_seen;

  // request driver
  request_t send_queue[$];
  logic driver_offering;
  int driver_gap_percent;
  int next_key;

  // scoreboard
  request_t pending_request[int];
  logic [31:0] pending_remaining[int];
  longint pending_accept[int];
  longint pending_first_wb[int];
  logic [1023:0] pending_union[int];
  logic [31:0] expect_mask[int];
  logic [1023:0] expect_data[int];
  int pending_count;
  longint last_latency;
  int watch_key;
  longint watch_cycles[$];
  longint last_accept_cycle;
  longint wb_count;
  longint window_start;
  longint window_end;
  longint window_wb;

  // shadow counters since the last core reset or counter clear
  longint shadow_requests;
  longint shadow_lines;
  longint shadow_misses;
  longint shadow_beats;
  longint shadow_dropped;

  // reset tracking
  logic rst_seen_low;
  int reset_cycles;
  longint rst_release_cycle;
  logic waiting_ready;
  longint ready_rise_cycle;
  longint credits_after_ready;
  logic credit_window_open;

  // l2 model
  logic l2_used[L2_SLOTS];
  logic [32:0] l2_line[L2_SLOTS];
  logic [4:0] l2_id[L2_SLOTS];
  longint l2_due[L2_SLOTS];
  longint l2_order[L2_SLOTS];
  logic [3:0] l2_unsent[L2_SLOTS];
  int l2_credits;
  longint l2_sequence;
  int l2_latency_min;
  int l2_latency_max;
  int l2_stall_percent;
  logic l2_refuse_misses;
  int l2_send_percent;
  logic l2_in_order;
  logic l2_hold;
  logic [127:0] l2_held_sets;
  logic [32:0] l2_released_line;
  int l2_live;
  int inject_id;
  int inject_bad_id;
  int inject_duplicate;
  logic miss_pending_prev;
  logic miss_held_valid;
  logic [32:0] miss_held_addr;
  logic [4:0] miss_held_id;
  logic [32:0] miss_addr_prev;
  logic [4:0] miss_id_prev;
  logic [32:0] miss_log[$];
  longint miss_log_cycle[$];
  logic [4:0] miss_log_id[$];

  // mid-cycle stability samples
  logic sample_ready;
  logic sample_miss_valid;
  logic [32:0] sample_miss_addr;
  logic [4:0] sample_miss_id;
  logic sample_credit;
  logic sample_rst_n;

  // outstanding bounds while a read of OUTSTANDING is in flight
  logic track_outstanding;
  int outstanding_low;
  int outstanding_high;

  // fabric monitor
  logic sample_hresetn_at_edge;
  logic fabric_first_access;
  longint fabric_release_hcycle;
  longint hcycle;
  longint core_access_end;

  localparam int INVALIDATE_BOUND = 1000;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts off phase so that its edges drift across clk
  initial begin
    hclk = 1'b0;
    #(HCLK_ORIGIN);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    if (bench_running)
      cycle <= cycle + 1;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_REPORTED)
      $display("BENCH FAIL cycle %0d (%0.3f ns) %s: %s", cycle, $realtime, test_name, message);
  endtask

  // memory content
  function automatic logic [7:0] memory_byte(input logic [39:0] address);
    int sum;
    sum = int'(address[7:0]) + 7 * int'(address[15:8]) + 13 * int'(address[23:16])
        + 29 * int'(address[31:24]) + 31 * int'(address[39:32]) + 'h5A;
    return sum[7:0];
  endfunction

  function automatic logic [31:0] lane_value(input logic [39:0] address, input logic [2:0] size);
    logic [39:0] base;
    logic [7:0] byte0;
    logic [15:0] half;
    case (size[1:0])
      2'd0: begin
        byte0 = memory_byte(address);
        return size[2] ? {{24{byte0[7]}}, byte0} : {24'd0, byte0};
      end
      2'd1: begin
        base = {address[39:1], 1'b0};
        half = {memory_byte(base + 40'd1), memory_byte(base)};
        return size[2] ? {{16{half[15]}}, half} : {16'd0, half};
      end
      default: begin
        base = {address[39:2], 2'b00};
        return {memory_byte(base + 40'd3), memory_byte(base + 40'd2), memory_byte(base + 40'd1),
                memory_byte(base)};
      end
    endcase
  endfunction

  function automatic logic [255:0] sector_data(input logic [32:0] line, input logic [1:0] sector);
    logic [255:0] data;
    for (int b = 0; b < 32; b++)
      data[8 * b +: 8] = memory_byte({line, sector, 5'(b)});
    return data;
  endfunction

  function automatic logic [39:0] make_address(input logic [25:0] tag, input logic [6:0] set,
                                               input logic [6:0] offset);
    return {tag, set, offset};
  endfunction

  function automatic logic [32:0] make_line(input logic [25:0] tag, input logic [6:0] set);
    return {tag, set};
  endfunction

  function automatic int group_count(input request_t request);
    logic [31:0] left;
    logic [32:0] line;
    int groups;
    left = request.mask;
    groups = 0;
    while (left != 32'd0) begin
      for (int i = 0; i < LANES; i++) begin
        if (left[i]) begin
          line = request.addr[40 * i + 7 +: 33];
          break;
        end
      end
      for (int i = 0; i < LANES; i++)
        if (left[i] && request.addr[40 * i + 7 +: 33] == line)
          left[i] = 1'b0;
      groups = groups + 1;
    end
    return groups;
  endfunction

  function automatic int request_key(input logic [5:0] warp, input logic [7:0] dest);
    return int'({warp, dest});
  endfunction

  // request builders
  function automatic request_t new_request(input logic [2:0] size);
    request_t request;
    request.addr = '0;
    request.mask = '1;
    request.warp = next_key[13:8];
    request.dest = next_key[7:0];
    request.size = size;
    next_key = (next_key + 1) % 16384;
    return request;
  endfunction

  function automatic request_t line_request(input logic [32:0] line, input logic [2:0] size);
    request_t request;
    request = new_request(size);
    for (int i = 0; i < LANES; i++)
      request.addr[40 * i +: 40] = {line, 7'(random_below(128))};
    return request;
  endfunction

  function automatic request_t sector_request(input logic [32:0] line, input int sector,
                                              input logic [2:0] size);
    request_t request;
    request = new_request(size);
    for (int i = 0; i < LANES; i++)
      request.addr[40 * i +: 40] = {line, 2'(sector), 5'(random_below(32))};
    return request;
  endfunction

  // core-side step, once a cycle at the falling edge of clk
  always @(negedge clk)
    if (bench_running)
      core_step();

  task automatic core_step();
    if (!rst_n) begin
      core_reset_state();
      return;
    end
    if (!checks_armed) begin
      req_valid = 1'b0;
      fill_valid = 1'b0;
      miss_ready = 1'b0;
      return;
    end
    if (rst_seen_low) begin
      rst_seen_low = 1'b0;
      waiting_ready = 1'b1;
    end

    check_reset_outputs();
    check_writeback();
    watch_credits();
    drive_fill();
    drive_miss();
    drive_request();
    track_outstanding_bounds();
  endtask

  task automatic core_reset_state();
    if (!rst_seen_low) begin
      rst_seen_low = 1'b1;
      reset_cycles = 1;
      miss_held_valid = 1'b0;
      pending_request.delete();
      pending_remaining.delete();
      pending_accept.delete();
      pending_first_wb.delete();
      pending_union.delete();
      pending_count = 0;
      for (int s = 0; s < L2_SLOTS; s++)
        l2_used[s] = 1'b0;
      l2_live = 0;
      l2_credits = 0;
      miss_pending_prev = 1'b0;
      shadow_requests = 0;
      shadow_lines = 0;
      shadow_misses = 0;
      shadow_beats = 0;
      shadow_dropped = 0;
      driver_offering = 1'b0;
    end else if (checks_armed) begin
      reset_cycles = reset_cycles + 1;
      if (core_ready_seen && (wb_mask != '0 || wb_warp != '0 || wb_reg != '0))
        fail($sformatf("writeback outputs not zero while rst_n is asserted (mask %h warp %0d reg %0d)", wb_mask,
                       wb_warp, wb_reg));
      if (core_ready_seen && reset_cycles > 3 && wb_data != '0)
        fail($sformatf("wb_data not zero %0d cycles after rst_n was asserted", reset_cycles));
      if (req_ready)
        fail("req_ready high while rst_n is asserted");
      if (miss_valid)
        fail("miss_valid high while rst_n is asserted");
      if (fill_credit)
        fail("fill_credit high while rst_n is asserted");
      if (wb_valid)
        fail("wb_valid high while rst_n is asserted");
    end
    rst_release_cycle = cycle;
    waiting_ready = 1'b0;
    credit_window_open = 1'b0;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    miss_ready = 1'b0;
  endtask

  task automatic check_reset_outputs();
    if (waiting_ready) begin
      if (req_ready) begin
        waiting_ready = 1'b0;
        ready_rise_cycle = cycle;
        core_ready_seen = 1'b1;
        credits_after_ready = 0;
        credit_window_open = 1'b1;
        if (checks_armed && cycle - rst_release_cycle < TAG_CLEAR_CYCLES)
          fail($sformatf("req_ready rose %0d cycles after rst_n release, before the %0d-cycle tag clear ended",
                         cycle - rst_release_cycle, TAG_CLEAR_CYCLES));
      end else begin
        if (checks_armed && miss_valid)
          fail("miss_valid high before the tag clear ended");
        if (checks_armed && fill_credit)
          fail("fill_credit high before the tag clear ended");
        if (checks_armed && wb_valid)
          fail("wb_valid high before the tag clear ended");
        if (checks_armed && cycle - rst_release_cycle > TAG_CLEAR_CYCLES + 64) begin
          fail($sformatf("req_ready still low %0d cycles after rst_n release", cycle - rst_release_cycle));
          waiting_ready = 1'b0;
        end
      end
    end
    if (credit_window_open && cycle - ready_rise_cycle == 16) begin
      credit_window_open = 1'b0;
      if (credits_after_ready < FILL_CREDITS)
        fail($sformatf("%0d credits in the 16 cycles after req_ready rose, %0d expected",
                       credits_after_ready, FILL_CREDITS));
    end
  endtask

  // writeback scoreboard
  task automatic check_writeback();
    int key;
    int leader;
    request_t request;
    logic [32:0] line;
    logic [39:0] address;
    logic on_line;
    logic [31:0] expected;
    logic [31:0] seen;
    if (!wb_valid) begin
      if (core_ready_seen && (wb_data != '0 || wb_mask != '0 || wb_warp != '0 || wb_reg != '0))
        fail($sformatf("writeback outputs not zero while wb_valid is low (mask %h warp %0d reg %0d)",
                       wb_mask, wb_warp, wb_reg));
      return;
    end
    wb_count = wb_count + 1;
    if (cycle >= window_start && cycle < window_end)
      window_wb = window_wb + 1;
    key = request_key(wb_warp, wb_reg);
    if (wb_mask == 32'd0) begin
      fail($sformatf("writeback with an empty mask (warp %0d reg %0d)", wb_warp, wb_reg));
      return;
    end
    if (!pending_request.exists(key)) begin
      fail($sformatf("writeback for warp %0d reg %0d with no request outstanding (mask %h)",
                     wb_warp, wb_reg, wb_mask));
      return;
    end
    request = pending_request[key];
    if ((wb_mask & ~pending_remaining[key]) != 32'd0)
      fail($sformatf("warp %0d reg %0d lanes %h written twice or not active (mask %h, remaining %h)",
                     wb_warp, wb_reg, wb_mask & ~pending_remaining[key], wb_mask, pending_remaining[key]));
    leader = 0;
    for (int i = LANES - 1; i >= 0; i--)
      if (wb_mask[i])
        leader = i;
    line = request.addr[40 * leader + 7 +: 33];
    for (int i = 0; i < LANES; i++) begin
      address = request.addr[40 * i +: 40];
      on_line = request.mask[i] && address[39:7] == line;
      seen = wb_data[32 * i +: 32];
      if (wb_mask[i] && !on_line)
        fail($sformatf("warp %0d reg %0d lane %0d (address %h) written in the group of line %h",
                       wb_warp, wb_reg, i, address, line));
      if (!wb_mask[i] && on_line && pending_remaining[key][i])
        fail($sformatf("warp %0d reg %0d lane %0d (address %h) left out of the group of line %h",
                       wb_warp, wb_reg, i, address, line));
      if (wb_mask[i]) begin
        expected = lane_value(address, request.size);
        if (seen != expected)
          fail($sformatf("warp %0d reg %0d lane %0d address %h size %0d: expected %h, seen %h",
                         wb_warp, wb_reg, i, address, request.size, expected, seen));
      end else if (seen != 32'd0) begin
        fail($sformatf("warp %0d reg %0d lane %0d outside wb_mask not zero: %h", wb_warp, wb_reg, i, seen));
      end
    end
    if (key == watch_key)
      watch_cycles.push_back(cycle);
    if (pending_first_wb[key] < 0) begin
      pending_first_wb[key] = cycle;
      last_latency = cycle - pending_accept[key];
    end
    pending_union[key] = pending_union[key] | (wb_data & expand_mask(wb_mask));
    pending_remaining[key] = pending_remaining[key] & ~wb_mask;
    if (pending_remaining[key] == 32'd0)
      complete_request(key);
  endtask

  function automatic logic [1023:0] expand_mask(input logic [31:0] mask);
    logic [1023:0] wide;
    for (int i = 0; i < LANES; i++)
      wide[32 * i +: 32] = {32{mask[i]}};
    return wide;
  endfunction

  task automatic complete_request(input int key);
    if (expect_mask.exists(key)) begin
      if (pending_request[key].mask != expect_mask[key])
        fail($sformatf("warp %0d reg %0d: union of writebacks has mask %h, the vector expects %h",
                       key >> 8, key & 255, pending_request[key].mask, expect_mask[key]));
      for (int i = 0; i < LANES; i++)
        if (pending_union[key][32 * i +: 32] != expect_data[key][32 * i +: 32])
          fail($sformatf("warp %0d reg %0d lane %0d: vector expects %h, seen %h", key >> 8, key & 255, i,
                         expect_data[key][32 * i +: 32], pending_union[key][32 * i +: 32]));
      expect_mask.delete(key);
      expect_data.delete(key);
    end
    pending_request.delete(key);
    pending_remaining.delete(key);
    pending_accept.delete(key);
    pending_first_wb.delete(key);
    pending_union.delete(key);
    pending_count = pending_count - 1;
  endtask

  // fill credits
  task automatic watch_credits();
    if (fill_credit) begin
      if (credit_window_open)
        credits_after_ready = credits_after_ready + 1;
    end
  endtask

  // l2 model: beats
  task automatic drive_fill();
    int choice;
    int candidates;
    int beat;
    logic [3:0] left;
    fill_valid = 1'b0;
    fill_id = 5'(random32());
    fill_beat = 2'(random32());
    fill_data = {8{random32()}};

    if (!l2_hold && l2_credits > 0 && (inject_bad_id > 0 || inject_id >= 0)) begin
      fill_valid = 1'b1;
      fill_id = 5'd31;
      if (inject_id >= 0)
        fill_id = 5'(inject_id);
      else
        inject_bad_id = inject_bad_id - 1;
      inject_id = -1;
      fill_beat = 2'(random32());
      fill_data = {8{32'hDEADBEEF}};
      l2_credits = l2_credits - 1;
      shadow_dropped = shadow_dropped + 1;
    end else if (!l2_hold && l2_credits > 0 && inject_duplicate > 0 && duplicate_slot() >= 0) begin
      choice = duplicate_slot();
      left = ~l2_unsent[choice];
      beat = 0;
      for (int b = 3; b >= 0; b--)
        if (left[b])
          beat = b;
      inject_duplicate = inject_duplicate - 1;
      fill_valid = 1'b1;
      fill_id = l2_id[choice];
      fill_beat = 2'(beat);
      fill_data = ~sector_data(l2_line[choice], 2'(beat));
      l2_credits = l2_credits - 1;
      shadow_dropped = shadow_dropped + 1;
    end else if (!l2_hold && l2_credits > 0 && random_below(100) < l2_send_percent) begin
      choice = -1;
      candidates = 0;
      for (int s = 0; s < L2_SLOTS; s++) begin
        if (l2_used[s] && l2_due[s] <= cycle &&
            (!l2_held_sets[l2_line[s][6:0]] || l2_line[s] == l2_released_line)) begin
          if (l2_in_order) begin
            if (choice < 0 || l2_order[s] < l2_order[choice])
              choice = s;
          end else begin
            candidates = candidates + 1;
            if (random_below(candidates) == 0)
              choice = s;
          end
        end
      end
      if (choice >= 0) begin
        left = l2_unsent[choice];
        beat = -1;
        if (l2_in_order) begin
          for (int b = 3; b >= 0; b--)
            if (left[b])
              beat = b;
        end else begin
          candidates = 0;
          for (int b = 0; b < 4; b++) begin
            if (left[b]) begin
              candidates = candidates + 1;
              if (random_below(candidates) == 0)
                beat = b;
            end
          end
        end
        fill_valid = 1'b1;
        fill_id = l2_id[choice];
        fill_beat = 2'(beat);
        fill_data = sector_data(l2_line[choice], 2'(beat));
        l2_credits = l2_credits - 1;
        shadow_beats = shadow_beats + 1;
        l2_unsent[choice][beat] = 1'b0;
        if (l2_unsent[choice] == 4'd0) begin
          l2_used[choice] = 1'b0;
          l2_live = l2_live - 1;
        end
      end
    end

    // a credit seen in this cycle can be spent from the next one
    if (fill_credit)
      l2_credits = l2_credits + 1;
    if (l2_credits > FILL_CREDITS)
      fail($sformatf("the L2 holds %0d credits, more than the %0d fill buffer entries", l2_credits,
                     FILL_CREDITS));
  endtask

  // a line with beat 0..3 already sent and at least one more to come, so its entry is surely live
  function automatic int duplicate_slot();
    for (int s = 0; s < L2_SLOTS; s++)
      if (l2_used[s] && l2_unsent[s] != 4'hF && l2_unsent[s] != 4'h0)
        return s;
    return -1;
  endfunction

  // l2 model: miss requests
  task automatic drive_miss();
    int slot;
    logic ready;
    if (miss_held_valid && !miss_valid && (miss_addr != miss_held_addr || miss_id != miss_held_id))
      fail($sformatf("miss_addr and miss_id moved from %h/%0d to %h/%0d while miss_valid is low", miss_held_addr,
                     miss_held_id, miss_addr, miss_id));
    miss_held_valid = 1'b1;
    miss_held_addr = miss_addr;
    miss_held_id = miss_id;
    if (miss_pending_prev) begin
      if (!miss_valid)
        fail($sformatf("miss_valid dropped before miss_ready (line %h id %0d)", miss_addr_prev, miss_id_prev));
      else if (miss_addr != miss_addr_prev || miss_id != miss_id_prev)
        fail($sformatf("miss request changed while stalled: line %h id %0d became line %h id %0d",
                       miss_addr_prev, miss_id_prev, miss_addr, miss_id));
    end
    ready = random_below(100) >= l2_stall_percent && !l2_refuse_misses;
    miss_ready = ready;
    miss_pending_prev = miss_valid && !ready;
    miss_addr_prev = miss_addr;
    miss_id_prev = miss_id;
    if (!(miss_valid && ready))
      return;

    shadow_misses = shadow_misses + 1;
    miss_log.push_back(miss_addr);
    miss_log_cycle.push_back(cycle);
    miss_log_id.push_back(miss_id);
    if (int'(miss_id) >= MISS_LINES)
      fail($sformatf("miss_id %0d is not below MISS_LINES (%0d)", miss_id, MISS_LINES));
    for (int s = 0; s < L2_SLOTS; s++) begin
      if (l2_used[s] && l2_id[s] == miss_id)
        fail($sformatf("miss_id %0d reused for line %h while line %h still has beats to come", miss_id,
                       miss_addr, l2_line[s]));
      if (l2_used[s] && l2_line[s] == miss_addr)
        fail($sformatf("second miss request for line %h (id %0d) while its fill is under way", miss_addr,
                       miss_id));
    end
    if (!line_wanted(miss_addr))
      fail($sformatf("miss request for line %h that no outstanding lane needs", miss_addr));
    slot = -1;
    for (int s = L2_SLOTS - 1; s >= 0; s--)
      if (!l2_used[s])
        slot = s;
    if (slot < 0) begin
      fail("L2 model out of slots");
      return;
    end
    l2_used[slot] = 1'b1;
    l2_line[slot] = miss_addr;
    l2_id[slot] = miss_id;
    l2_due[slot] = cycle + longint'(random_range(l2_latency_min, l2_latency_max));
    l2_order[slot] = l2_sequence;
    l2_sequence = l2_sequence + 1;
    l2_unsent[slot] = 4'hF;
    l2_live = l2_live + 1;
  endtask

  function automatic logic line_wanted(input logic [32:0] line);
    foreach (pending_request[key])
      for (int i = 0; i < LANES; i++)
        if (pending_remaining[key][i] && pending_request[key].addr[40 * i + 7 +: 33] == line)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic int misses_since(input logic [32:0] line, input longint since, output longint first);
    int count;
    count = 0;
    first = -1;
    foreach (miss_log[j]) begin
      if (miss_log[j] == line && miss_log_cycle[j] >= since) begin
        if (count == 0)
          first = miss_log_cycle[j];
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int miss_id_since(input logic [32:0] line, input longint since);
    foreach (miss_log[j])
      if (miss_log[j] == line && miss_log_cycle[j] >= since)
        return int'(miss_log_id[j]);
    return -1;
  endfunction

  // request port
  task automatic drive_request();
    request_t request;
    int key;
    if (driver_offering && send_queue.size() == 0)
      driver_offering = 1'b0;
    if (!driver_offering && send_queue.size() > 0) begin
      key = request_key(send_queue[0].warp, send_queue[0].dest);
      if (!pending_request.exists(key) && random_below(100) >= driver_gap_percent)
        driver_offering = 1'b1;
    end
    if (!driver_offering) begin
      req_valid = 1'b0;
      req_mask = random32();
      req_warp = 6'(random32());
      req_reg = 8'(random32());
      req_size = 3'(random32());
      req_addr = {40{random32()}};
      return;
    end

    request = send_queue[0];
    req_valid = 1'b1;
    req_addr = request.addr;
    req_mask = request.mask;
    req_warp = request.warp;
    req_reg = request.dest;
    req_size = request.size;
    if (!req_ready)
      return;

    void'(send_queue.pop_front());
    driver_offering = 1'b0;
    last_accept_cycle = cycle;
    shadow_requests = shadow_requests + 1;
    shadow_lines = shadow_lines + group_count(request);
    if (request.mask == 32'd0)
      return;
    key = request_key(request.warp, request.dest);
    pending_request[key] = request;
    pending_remaining[key] = request.mask;
    pending_accept[key] = cycle;
    pending_first_wb[key] = -1;
    pending_union[key] = '0;
    pending_count = pending_count + 1;
  endtask

  // bounds on the live CAM entries that the traffic allows
  task automatic track_outstanding_bounds();
    int low;
    int high;
    logic [32:0] lines[$];
    logic [32:0] line;
    logic found;
    if (!track_outstanding)
      return;
    low = l2_live;
    foreach (pending_request[key]) begin
      for (int i = 0; i < LANES; i++) begin
        if (pending_remaining[key][i]) begin
          line = pending_request[key].addr[40 * i + 7 +: 33];
          found = 1'b0;
          foreach (lines[j])
            if (lines[j] == line)
              found = 1'b1;
          if (!found)
            lines.push_back(line);
        end
      end
    end
    high = lines.size();
    if (high > MISS_LINES)
      high = MISS_LINES;
    if (low < outstanding_low)
      outstanding_low = low;
    if (high > outstanding_high)
      outstanding_high = high;
  endtask

  // registered outputs must not move between the falling edge and the next rising edge
  always @(negedge clk) begin
    sample_ready = req_ready;
    sample_miss_valid = miss_valid;
    sample_miss_addr = miss_addr;
    sample_miss_id = miss_id;
    sample_credit = fill_credit;
    sample_rst_n = rst_n;
    #(clk_period / 4.0);
    if (rst_n && sample_rst_n && checks_armed) begin
      if (req_ready != sample_ready)
        fail("req_ready changed within the cycle after the inputs were driven");
      if (miss_valid != sample_miss_valid || (miss_valid && (miss_addr != sample_miss_addr ||
                                                            miss_id != sample_miss_id)))
        fail("miss request changed within the cycle after miss_ready was driven");
      if (fill_credit != sample_credit)
        fail("fill_credit changed within the cycle after the inputs were driven");
    end
  end

  // fabric monitor
  always @(negedge hclk) begin
    if (!hresetn && checks_armed && sample_hresetn_at_edge) begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("hreadyout %b hresp %b while hresetn is asserted", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge hclk)
    sample_hresetn_at_edge <= !hresetn;

  always @(posedge hclk)
    if (bench_running)
      hcycle <= hcycle + 1;

  // off-edge timing for asynchronous events
  function automatic logic near_edge(input real time_now, input real half, input real origin);
    real offset;
    real phase;
    offset = time_now - origin;
    phase = offset - half * $floor(offset / half);
    return phase < 0.06 || half - phase < 0.06;
  endfunction

  task automatic wait_off_edges();
    for (int i = 0; i < 100; i++) begin
      if (!near_edge($realtime, clk_period / 2.0, 0.0) && !near_edge($realtime, HCLK_PERIOD / 2.0, HCLK_ORIGIN))
        break;
      #0.037;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // fabric master
  task automatic ahb_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // address phase in the current hclk cycle; the caller stands at a falling edge of hclk
  task automatic ahb_transfer_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size, output logic [31:0] read_data,
                                  output logic error, output logic aborted);
    logic first_error;
    int wait_states;
    logic recent;
    logic first_edge;
    recent = hcycle - core_access_end < 20;
    // address phase at the first hclk edge at which hresetn is high
    first_edge = hcycle == fabric_release_hcycle;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    read_data = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    first_error = 1'b0;
    wait_states = 0;
    @(negedge hclk);
    ahb_idle_bus();
    ahb_hwdata = write ? data : random32();
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        error = ahb_hresp;
        if (!error)
          check_wait_states(write, address, wait_states, recent, first_edge);
        if (error && !first_error)
          fail($sformatf("ERROR response at %h without its first cycle (hreadyout low)", address));
        if (!error && first_error)
          fail($sformatf("first ERROR cycle at %h not followed by hresp high", address));
        break;
      end
      first_error = ahb_hresp;
      wait_states = wait_states + 1;
      if (wait_states > 400) begin
        fail($sformatf("AHB transfer at %h never completed", address));
        aborted = 1'b1;
        break;
      end
      @(negedge hclk);
    end
    if (core_register(address, size))
      core_access_end = hcycle;
  endtask

  function automatic logic core_register(input logic [11:0] address, input logic [2:0] size);
    return size == 3'd2 && (address == REG_CONFIG || address == REG_OUTSTANDING ||
                            (address >= REG_REQUESTS && address <= REG_DROPPED_BEATS && address[1:0] == 2'b00));
  endfunction

  function automatic string access_name(input logic write);
    string name;
    name = "read";
    if (write)
      name = "write";
    return name;
  endfunction

  function automatic string first_after_reset();
    string text;
    text = ",";
    if (fabric_first_access)
      text = ", the first after hresetn,";
    return text;
  endfunction

  // four or five when the handshake is idle, three more behind another core-domain access, and
  // fourteen in all for the first access after hresetn, behind a cut transfer or not, with one more
  // when its address phase is at the first hclk edge after the release
  task automatic check_wait_states(input logic write, input logic [11:0] address, input int wait_states,
                                   input logic recent, input logic first_edge);
    int most;
    if (address == REG_STATUS) begin
      if (wait_states != 0)
        fail($sformatf("STATUS read with %0d wait states, none expected", wait_states));
      return;
    end
    most = fabric_first_access ? 14 + (first_edge ? 1 : 0) : 5 + (recent ? 3 : 0);
    if (wait_states < 4 || wait_states > most)
      fail($sformatf("%s of %h%s with %0d wait states, 4 to %0d expected", access_name(write), address,
                     first_after_reset(), wait_states, most));
    fabric_first_access = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    logic aborted;
    @(negedge hclk);
    ahb_transfer_now(1'b0, address, 32'd0, 3'd2, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %h aborted", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic aborted;
    logic [31:0] unused;
    @(negedge hclk);
    ahb_transfer_now(1'b1, address, data, 3'd2, unused, error, aborted);
    if (aborted)
      fail($sformatf("write of %h aborted", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h gave ERROR", what, address));
    else if (data != expected)
      fail($sformatf("%s: read of %h expected %h, seen %h", what, address, expected, data));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
    logic error;
    ahb_write(address, data, error);
    if (error)
      fail($sformatf("%s: write of %h to %h gave ERROR", what, data, address));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h gave ERROR", address));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    logic error;
    logic aborted;
    @(negedge hclk);
    ahb_transfer_now(write, address, 32'h0000_0001, size, data, error, aborted);
    if (aborted)
      fail($sformatf("%s: transfer aborted", what));
    else if (!error)
      fail($sformatf("%s: %s of %h size %0d answered OKAY, ERROR expected", what, write ? "write" : "read",
                     address, size));
  endtask

  // resets
  task automatic assert_core_reset();
    wait_off_edges();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input string what);
    int count;
    count = 0;
    while (!(rst_n && !waiting_ready && req_ready && core_ready_seen)) begin
      @(negedge clk);
      count = count + 1;
      if (count > 4 * TAG_CLEAR_CYCLES + 200) begin
        fail($sformatf("%s: req_ready never rose after reset", what));
        break;
      end
    end
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    assert_core_reset();
    wait_cycles(hold_cycles);
    release_core_reset();
  endtask

  task automatic fabric_reset_pulse(input int hold_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_first_access = 1'b1;
    ahb_idle_bus();
    wait_hclk(hold_cycles);
    hresetn = 1'b1;
    fabric_release_hcycle = hcycle;
  endtask

  task automatic start_up();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(24);
    checks_armed = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    release_core_reset();
    wait_core_ready("start-up");
    wait_cycles(20);
  endtask

  // waiting for the traffic to drain
  task automatic wait_idle(input int limit, input string what);
    int count;
    count = 0;
    while (send_queue.size() > 0 || driver_offering || pending_count > 0 || l2_live > 0 ||
           inject_bad_id > 0 || inject_duplicate > 0 || inject_id >= 0) begin
      @(negedge clk);
      count = count + 1;
      if (count > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d to send, %0d outstanding, %0d lines at the L2)",
                       what, limit, send_queue.size(), pending_count, l2_live));
        report_pending();
        break;
      end
    end
    wait_cycles(8);
  endtask

  task automatic report_pending();
    int shown;
    shown = 0;
    foreach (pending_request[key]) begin
      if (shown < 8)
        $display("  outstanding warp %0d reg %0d accepted in cycle %0d, lanes %h of %h left", key >> 8,
                 key & 255, pending_accept[key], pending_remaining[key], pending_request[key].mask);
      shown = shown + 1;
    end
  endtask

  task automatic send(input request_t request);
    send_queue.push_back(request);
  endtask

  task automatic send_and_wait(input request_t request, input string what);
    send(request);
    wait_idle(4000, what);
  endtask

  // counter check against the traffic since the last reset or clear
  task automatic check_counters(input string what);
    logic [31:0] requests;
    logic [31:0] lines;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] beats;
    logic [31:0] replays;
    logic [31:0] dropped;
    logic [31:0] outstanding;
    logic [31:0] status;
    read_value(REG_REQUESTS, requests);
    read_value(REG_LINES, lines);
    read_value(REG_HITS, hits);
    read_value(REG_MISSES, misses);
    read_value(REG_MERGES, merges);
    read_value(REG_FILL_BEATS, beats);
    read_value(REG_REPLAYS, replays);
    read_value(REG_DROPPED_BEATS, dropped);
    read_value(REG_OUTSTANDING, outstanding);
    read_value(REG_STATUS, status);
    $display("%s counters: requests %0d lines %0d hits %0d misses %0d merges %0d fill_beats %0d replays %0d dropped %0d",
             what, requests, lines, hits, misses, merges, beats, replays, dropped);
    if (longint'(requests) != shadow_requests)
      fail($sformatf("%s: REQUESTS %0d, %0d accepted", what, requests, shadow_requests));
    if (longint'(lines) != shadow_lines)
      fail($sformatf("%s: LINES %0d, %0d groups sent", what, lines, shadow_lines));
    if (lines != hits + misses + merges)
      fail($sformatf("%s: LINES %0d is not HITS + MISSES + MERGES (%0d)", what, lines, hits + misses + merges));
    if (longint'(misses) != shadow_misses)
      fail($sformatf("%s: MISSES %0d, %0d miss requests taken", what, misses, shadow_misses));
    if (beats != 4 * misses)
      fail($sformatf("%s: FILL_BEATS %0d is not 4 x MISSES (%0d)", what, beats, 4 * misses));
    if (longint'(beats) != shadow_beats)
      fail($sformatf("%s: FILL_BEATS %0d, %0d good beats sent", what, beats, shadow_beats));
    if (replays != misses + merges)
      fail($sformatf("%s: REPLAYS %0d is not MISSES + MERGES (%0d)", what, replays, misses + merges));
    if (longint'(dropped) != shadow_dropped)
      fail($sformatf("%s: DROPPED_BEATS %0d, %0d bad beats sent", what, dropped, shadow_dropped));
    if (outstanding != 32'd0)
      fail($sformatf("%s: OUTSTANDING %0d once idle", what, outstanding));
    if (status[0] != 1'b1 || status[2] != 1'b0)
      fail($sformatf("%s: STATUS %h once idle, idle expected and core not in reset", what, status));
    if (l2_credits != FILL_CREDITS)
      fail($sformatf("%s: the L2 holds %0d credits once idle, %0d expected", what, l2_credits, FILL_CREDITS));
  endtask

  task automatic clear_counters();
    write_okay(REG_CONFIG, 32'h0000_0005, "clear counters");
    shadow_requests = 0;
    shadow_lines = 0;
    shadow_misses = 0;
    shadow_beats = 0;
    shadow_dropped = 0;
  endtask

  task automatic set_l2(input int latency_min, input int latency_max, input int stall_percent,
                        input int send_percent, input logic in_order);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_stall_percent = stall_percent;
    l2_send_percent = send_percent;
    l2_in_order = in_order;
  endtask

  task automatic warm_line(input logic [32:0] line);
    send_and_wait(line_request(line, 3'd2), "warm");
  endtask

  function automatic logic [32:0] random_line(input logic [6:0] set);
    return make_line(26'(random32()), set);
  endfunction

  // random traffic over a pool of lines
  logic [32:0] pool[$];

  function automatic request_t pool_request(input int spread);
    request_t request;
    logic [32:0] chosen[4];
    int count;
    count = random_range(1, spread);
    request = new_request(3'(random32()));
    for (int j = 0; j < count; j++)
      chosen[j] = pool[random_below(pool.size())];
    for (int i = 0; i < LANES; i++)
      request.addr[40 * i +: 40] = {chosen[random_below(count)], 7'(random32())};
    case (random_below(8))
      0: request.mask = random32();
      1: request.mask = random32() & random32();
      2: request.mask = 32'd1 << random_below(32);
      3: request.mask = (random_below(4) == 0) ? 32'd0 : random32();
      default: request.mask = '1;
    endcase
    return request;
  endfunction

  task automatic send_pool_traffic(input int count, input int spread);
    for (int n = 0; n < count; n++) begin
      while (send_queue.size() > 4)
        @(negedge clk);
      send(pool_request(spread));
    end
  endtask

  function automatic logic [6:0] pool_set(input int index, input int sets, input int base);
    return 7'(base + index % sets);
  endfunction

  task automatic fill_pool(input int count, input int sets, input int base);
    pool.delete();
    for (int j = 0; j < count; j++)
      pool.push_back(random_line(pool_set(j, sets, base)));
  endtask

  // run 1: sustained coalesced hits
  task automatic run_workload();
    logic [32:0] lines[8];
    longint start;
    int stream;
    int window;
    real rate;
    set_l2(12, 20, 0, 100, 1'b0);
    for (int j = 0; j < 8; j++) begin
      lines[j] = random_line(7'(16 * j + 3));
      send(line_request(lines[j], 3'd2));
    end
    wait_idle(4000, "warm lines");

    stream = 8400;
    window = 8000;
    start = cycle;
    window_start = start + 8 + 200;
    window_end = window_start + window;
    window_wb = 0;
    for (int n = 0; n < stream; n++) begin
      while (send_queue.size() > 8)
        @(negedge clk);
      send(line_request(lines[n % 8], (n % 5 == 0) ? 3'd3 : 3'd2));
    end
    wait_idle(4000, "stream");
    rate = real'(window_wb) / real'(window);
    $display("FIGURE lines_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", cycle - start);
    if (window_wb != window)
      fail($sformatf("%0d writebacks in the %0d-cycle window, one a cycle expected", window_wb, window));
  endtask

  // run 2: hit latency per slice
  task automatic run_latency();
    logic [32:0] lines[4];
    longint worst[4];
    request_t request;
    set_l2(10, 10, 0, 100, 1'b1);
    for (int w = 0; w < 4; w++) begin
      lines[w] = random_line(7'd77);
      warm_line(lines[w]);
    end
    for (int k = 0; k < 4; k++)
      worst[k] = 0;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 2; s++) begin
          request = sector_request(lines[w], k, s == 0 ? 3'd2 : 3'd4);
          if (s == 1)
            request.mask = random32() | 32'd1;
          wait_cycles(12);
          send_and_wait(request, "latency");
          if (pending_count == 0) begin
            if (last_latency != 8)
              fail($sformatf("hit in slice %0d (line %h) written back %0d cycles after acceptance, 8 expected",
                             k, lines[w], last_latency));
            if (last_latency > worst[k])
              worst[k] = last_latency;
          end
        end
      end
    end
    for (int k = 0; k < 4; k++)
      $display("FIGURE hit_latency_slice%0d %0d", k, worst[k]);

    // a request on two to four resident lines writes back one group a cycle from cycle 8
    for (int count = 2; count <= 4; count++) begin
      request = new_request(3'd2);
      for (int i = 0; i < LANES; i++)
        request.addr[40 * i +: 40] = {lines[i % count], 7'(random32())};
      watch_key = request_key(request.warp, request.dest);
      watch_cycles.delete();
      wait_cycles(12);
      send_and_wait(request, "groups of one request");
      if (watch_cycles.size() != count)
        fail($sformatf("request on %0d lines written back in %0d cycles", count, watch_cycles.size()));
      else
        for (int g = 0; g < count; g++)
          if (watch_cycles[g] != last_accept_cycle + 8 + g)
            fail($sformatf("group %0d of a request on %0d resident lines written back %0d cycles after acceptance, %0d expected",
                           g, count, watch_cycles[g] - last_accept_cycle, 8 + g));
      watch_key = -1;
    end
  endtask

  // run 3: misses, merges and every size code
  task automatic run_misses();
    logic [32:0] line;
    request_t request;
    longint start;
    longint first;
    set_l2(20, 60, 30, 70, 1'b0);

    // several warps merged on one line
    for (int round = 0; round < 4; round++) begin
      line = random_line(7'(round * 9 + 1));
      for (int n = 0; n < 5; n++)
        send(line_request(line, 3'(n)));
      wait_idle(4000, "merges on one line");
    end

    // merged byte loads of 32 lanes replayed lane by lane
    for (int round = 0; round < 3; round++) begin
      line = random_line(7'(round + 40));
      for (int n = 0; n < 6; n++) begin
        request = new_request(n % 2 == 0 ? 3'd0 : 3'd4);
        for (int i = 0; i < LANES; i++)
          request.addr[40 * i +: 40] = {line, 7'((i * 4 + n * 13 + round) % 128)};
        send(request);
      end
      wait_idle(4000, "merged byte loads");
    end

    // every size code at every offset, first missing then resident
    line = random_line(7'd50);
    for (int pass = 0; pass < 2; pass++) begin
      for (int size = 0; size < 8; size++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          request = new_request(3'(size));
          for (int i = 0; i < LANES; i++)
            request.addr[40 * i +: 40] = {line, 7'(32 * quarter + i)};
          send(request);
        end
      end
      wait_idle(8000, "size codes");
    end

    // a warp a cycle to one line across its fill, so groups meet the closing tag write
    for (int round = 0; round < 3; round++) begin
      set_l2(12 + 7 * round, 12 + 7 * round, 0, 100, 1'b1);
      line = random_line(7'(round + 110));
      start = cycle;
      for (int n = 0; n < 40; n++)
        send(line_request(line, 3'(n)));
      wait_idle(4000, "warps across a fill");
      if (misses_since(line, start, first) != 1)
        fail($sformatf("line %h sent %0d miss requests while warps met its fill, 1 expected", line,
                       misses_since(line, start, first)));
    end
    check_counters("warps across a fill");

    // hits to three ways of a set beside the fill of its fourth
    set_l2(20, 20, 0, 100, 1'b0);
    pool.delete();
    for (int w = 0; w < 3; w++)
      pool.push_back(random_line(7'd120));
    for (int w = 0; w < 3; w++)
      send(line_request(pool[w], 3'd2));
    wait_idle(4000, "warm three ways");
    for (int round = 0; round < 4; round++) begin
      send(line_request(random_line(7'd120), 3'd2));
      for (int n = 0; n < 60; n++)
        send(line_request(pool[n % 3], 3'(n)));
      wait_idle(4000, "hits beside a fill");
    end

    // lanes spread over several lines, fills out of order, gaps in the requests
    set_l2(20, 60, 30, 70, 1'b0);
    fill_pool(24, 6, 60);
    send_pool_traffic(80, 4);
    driver_gap_percent = 30;
    send_pool_traffic(80, 4);
    wait_idle(20000, "pool traffic");
    driver_gap_percent = 0;
  endtask

  // run 4: more lines in one set than ways
  task automatic wait_until_l2_holds(input int count, input string what);
    int waited;
    waited = 0;
    while (l2_live < count && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (l2_live < count)
      fail($sformatf("%s: %0d lines at the L2, %0d expected", what, l2_live, count));
  endtask

  task automatic wait_request_done(input int key, input string what);
    int waited;
    waited = 0;
    while (pending_request.exists(key) && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (pending_request.exists(key))
      fail($sformatf("%s: request of warp %0d reg %0d not written back", what, key >> 8, key & 255));
    wait_cycles(4);
  endtask

  // Fillers each sit in a set of their own, so the L2 can release them one by one and free a chosen
  // CAM entry for the next waiting line.
  task automatic waiting_pair(input int first, input int second, input logic [6:0] set);
    logic [32:0] holders[4];
    logic [32:0] waiters[2];
    logic [32:0] fillers[MISS_LINES];
    int filler_keys[MISS_LINES];
    logic [6:0] filler_set[MISS_LINES];
    int holder_base;
    int freed;
    int id;
    longint start;
    longint first_cycle;
    request_t request;
    string what;
    what = $sformatf("waiting lines in entries %0d and %0d", first, second);
    holder_base = first < second ? first + 1 : first - 4;
    freed = first < second ? first : second;

    set_l2(6, 10, 0, 100, 1'b0);
    l2_held_sets[set] = 1'b1;
    for (int j = 0; j < MISS_LINES; j++) begin
      filler_set[j] = set + 7'(j + 1);
      l2_held_sets[filler_set[j]] = 1'b1;
    end

    // fillers and way holders up to the first waiting line's entry
    start = cycle;
    for (int j = 0; j < (first < second ? holder_base + 4 : first); j++) begin
      if (j >= holder_base && j < holder_base + 4) begin
        holders[j - holder_base] = random_line(set);
        send(line_request(holders[j - holder_base], 3'd2));
      end else begin
        fillers[j] = random_line(filler_set[j]);
        request = line_request(fillers[j], 3'd2);
        filler_keys[j] = request_key(request.warp, request.dest);
        send(request);
      end
    end
    if (first > second) begin
      waiters[0] = random_line(set);
      send(line_request(waiters[0], 3'd2));
    end
    wait_until_l2_holds(first < second ? holder_base + 4 : first, what);
    for (int j = 0; j < 4; j++)
      if (miss_id_since(holders[j], start) != holder_base + j)
        fail($sformatf("%s: way holder %0d took entry %0d, %0d expected", what, j,
                       miss_id_since(holders[j], start), holder_base + j));

    // free the entry that the next waiting line takes
    l2_held_sets[filler_set[freed]] = 1'b0;
    wait_request_done(filler_keys[freed], what);
    if (first < second) begin
      waiters[0] = random_line(set);
      send(line_request(waiters[0], 3'd2));
      for (int j = holder_base + 4; j < second; j++) begin
        fillers[j] = random_line(filler_set[j]);
        request = line_request(fillers[j], 3'd2);
        filler_keys[j] = request_key(request.warp, request.dest);
        send(request);
      end
      wait_until_l2_holds(second - 1, what);
    end
    waiters[1] = random_line(set);
    send(line_request(waiters[1], 3'd2));
    wait_cycles(40);
    for (int j = 0; j < 2; j++)
      if (misses_since(waiters[j], start, first_cycle) != 0)
        fail($sformatf("%s: waiting line %0d sent a miss request with every way of its set held", what, j));

    // one way freed: only the older waiting line, in entry first, may take it
    start = cycle;
    l2_released_line = holders[0];
    wait_cycles(100);
    id = miss_id_since(waiters[0], start);
    if (misses_since(waiters[0], start, first_cycle) != 1 || id != first)
      fail($sformatf("%s: first way freed, the older waiting line sent %0d miss requests (entry %0d), one from entry %0d expected",
                     what, misses_since(waiters[0], start, first_cycle), id, first));
    if (misses_since(waiters[1], start, first_cycle) != 0)
      fail($sformatf("%s: first way freed, the younger waiting line (entry %0d) sent a miss request too", what,
                     miss_id_since(waiters[1], start)));

    // a second way freed: the younger line, now first in the set, takes it
    start = cycle;
    l2_released_line = holders[1];
    wait_cycles(100);
    id = miss_id_since(waiters[1], start);
    if (misses_since(waiters[1], start, first_cycle) != 1 || id != second)
      fail($sformatf("%s: second way freed, the younger waiting line sent %0d miss requests (entry %0d), one from entry %0d expected",
                     what, misses_since(waiters[1], start, first_cycle), id, second));

    l2_released_line = '1;
    l2_held_sets = '0;
    wait_idle(6000, what);
  endtask

  task automatic run_set_full();
    logic [32:0] set_lines[6];
    logic [32:0] extra_lines[2];
    logic [32:0] oldest;
    int released;
    logic [32:0] lines[10];
    request_t request;
    longint start;
    longint first;
    int count;
    for (int j = 0; j < 10; j++)
      lines[j] = random_line(7'd21);

    // five and six lines in one set, fills back to back
    set_l2(30, 30, 0, 100, 1'b1);
    for (int j = 0; j < 6; j++)
      send(line_request(lines[j], 3'd2));
    send(line_request(lines[4], 3'd1));
    send(line_request(lines[5], 3'd5));
    wait_idle(6000, "six lines in one set");

    // one request whose groups take five entries of one set
    set_l2(20, 40, 0, 100, 1'b1);
    request = new_request(3'd2);
    for (int i = 0; i < LANES; i++)
      request.addr[40 * i +: 40] = {lines[5 + i % 5], 7'(random32())};
    send(request);
    wait_idle(6000, "five groups in one set");

    // four lines with merged groups fill back to back, a fifth arrives while they replay, then before
    for (int round = 0; round < 2; round++) begin
      set_l2(40, 40, 0, 100, 1'b1);
      for (int j = 0; j < 5; j++)
        lines[j] = random_line(7'(22 + round));
      start = cycle;
      for (int j = 0; j < 4; j++)
        for (int n = 0; n < 4; n++)
          send(line_request(lines[j], 3'(n)));
      if (round == 0) begin
        count = 0;
        while (pending_count > 0 && count < 4000) begin
          @(negedge clk);
          count = count + 1;
          if (wb_valid && pending_count < 16)
            break;
        end
      end
      send(line_request(lines[4], 3'd2));
      wait_idle(6000, "fifth line of a held set");
      if (misses_since(lines[4], start, first) != 1)
        fail($sformatf("fifth line %h of a held set sent %0d miss requests, 1 expected", lines[4],
                       misses_since(lines[4], start, first)));
    end

    // waiting entries at every CAM index: fillers in other sets push the lines of one set up the CAM,
    // then two more lines of the set wait in the low entries that the fillers free
    set_l2(6, 10, 0, 100, 1'b0);
    for (int filler = 0; filler <= 11; filler++) begin
      l2_hold = 1'b1;
      for (int j = 0; j < filler; j++)
        send(line_request(random_line(7'(64 + j)), 3'd2));
      for (int j = 0; j < 6 && filler + j < MISS_LINES; j++) begin
        set_lines[j] = random_line(7'(40 + filler));
        send(line_request(set_lines[j], 3'(j)));
      end
      wait_until_l2_holds(filler + 4, "fillers and way holders");
      wait_cycles(30);
      if (l2_live != filler + 4)
        fail($sformatf("%0d miss requests with %0d fillers and six lines in one set, %0d expected (the rest waiting)",
                       l2_live, filler, filler + 4));

      l2_held_sets[40 + filler] = 1'b1;
      l2_hold = 1'b0;
      wait_cycles(60);
      for (int j = 0; j < 2; j++) begin
        extra_lines[j] = random_line(7'(40 + filler));
        send(line_request(extra_lines[j], 3'd2));
      end
      wait_cycles(30);
      if (l2_live != 4)
        fail($sformatf("%0d lines at the L2 with the set's four ways held and its other lines waiting, 4 expected",
                       l2_live));

      // misses in other sets beside the waiting entries
      for (int j = 0; j < 3; j++)
        send(line_request(random_line(7'(80 + j)), 3'd2));
      wait_cycles(60);

      // one way is freed, so exactly the oldest waiting line may send its miss request
      start = cycle;
      l2_released_line = set_lines[0];
      wait_cycles(100);
      oldest = set_lines[4];
      released = 0;
      for (int j = 4; j < 6 && filler + j < MISS_LINES; j++)
        released = released + misses_since(set_lines[j], start, first);
      for (int j = 0; j < 2; j++)
        released = released + misses_since(extra_lines[j], start, first);
      if (released != 1 || misses_since(oldest, start, first) != 1)
        fail($sformatf("%0d fillers: one way of the set freed, %0d waiting lines sent miss requests, only the oldest (%h) expected",
                       filler, released, oldest));
      l2_released_line = '1;
      l2_held_sets = '0;
      wait_idle(6000, "waiting entries at every index");
    end

    // four waiting entries in the lowest indices, chained behind four way holders
    set_l2(6, 10, 0, 100, 1'b0);
    l2_held_sets[50] = 1'b1;
    l2_held_sets[51] = 1'b1;
    for (int j = 0; j < 4; j++)
      send(line_request(random_line(7'd51), 3'd2));
    for (int j = 0; j < 9; j++) begin
      set_lines[j % 6] = random_line(7'd50);
      send(line_request(set_lines[j % 6], 3'd2));
      if (j == 3) begin
        wait_until_l2_holds(8, "two held sets");
        l2_held_sets[51] = 1'b0;
        wait_cycles(100);
      end
    end
    wait_cycles(100);
    if (l2_live != 4)
      fail($sformatf("%0d lines at the L2 with five entries waiting behind four held ways, 4 expected", l2_live));
    l2_held_sets = '0;
    wait_idle(6000, "chain of four waiting entries");

    // waiting lines chained across chosen CAM entries, lower to higher and higher to lower
    waiting_pair(6, 13, 7'd30);
    waiting_pair(3, 14, 7'd31);
    waiting_pair(15, 6, 7'd32);

    // the same with fills out of order and misses queued behind a waiting entry
    set_l2(10, 80, 20, 60, 1'b0);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 8; n++)
        send(line_request(lines[random_below(10)], 3'(random32())));
      wait_idle(8000, "set traffic");
    end
  endtask

  // run 5: every CAM entry outstanding
  task automatic run_outstanding();
    int held_keys[2];
    logic [32:0] hit_lines[4];
    logic [32:0] miss_lines[MISS_LINES];
    logic [31:0] outstanding;
    request_t request;
    int count;
    int window;
    real rate;

    set_l2(10, 20, 0, 100, 1'b0);
    for (int j = 0; j < 4; j++) begin
      hit_lines[j] = random_line(7'(100 + j));
      send(line_request(hit_lines[j], 3'd2));
    end
    wait_idle(4000, "warm hit lines");

    // every entry waiting for its fill
    l2_hold = 1'b1;
    for (int j = 0; j < MISS_LINES; j++) begin
      miss_lines[j] = random_line(7'(j / 2));
      send(line_request(miss_lines[j], 3'd2));
    end
    count = 0;
    while (l2_live < MISS_LINES && count < 2000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (l2_live != MISS_LINES)
      fail($sformatf("%0d miss requests out, %0d expected", l2_live, MISS_LINES));
    read_value(REG_OUTSTANDING, outstanding);
    if (outstanding != 32'(MISS_LINES))
      fail($sformatf("OUTSTANDING %0d with every entry waiting, %0d expected", outstanding, MISS_LINES));

    // hits at full rate beside them
    window = 300;
    window_start = cycle + 8 + 60;
    window_end = window_start + window;
    window_wb = 0;
    for (int n = 0; n < 420; n++) begin
      while (send_queue.size() > 8)
        @(negedge clk);
      send(line_request(hit_lines[n % 4], 3'd2));
    end
    count = 0;
    while (pending_count > MISS_LINES && count < 4000) begin
      @(negedge clk);
      count = count + 1;
    end
    rate = real'(window_wb) / real'(window);
    $display("FIGURE outstanding_hit_lines_per_cycle %0.2f", rate);
    if (window_wb != window)
      fail($sformatf("%0d hit writebacks in %0d cycles with %0d entries outstanding, one a cycle expected",
                     window_wb, window, MISS_LINES));
    l2_hold = 1'b0;
    wait_idle(8000, "release fills");

    // more misses than entries, then more groups than slots
    l2_hold = 1'b1;
    for (int j = 0; j < MISS_LINES; j++) begin
      miss_lines[j] = random_line(7'(32 + j / 2));
      send(line_request(miss_lines[j], 3'd2));
    end
    count = 0;
    while (l2_live < MISS_LINES && count < 2000) begin
      @(negedge clk);
      count = count + 1;
    end
    for (int n = 0; n < 2; n++)
      send(line_request(random_line(7'(60 + n)), 3'd2));
    wait_cycles(4);
    for (int n = 0; n < 2; n++) begin
      request = line_request(hit_lines[n], 3'd2);
      held_keys[n] = request_key(request.warp, request.dest);
      send(request);
    end
    wait_cycles(150);
    if (l2_live != MISS_LINES)
      fail($sformatf("%0d lines at the L2 with two groups held, %0d expected", l2_live, MISS_LINES));
    for (int n = 0; n < 2; n++)
      if (!pending_request.exists(held_keys[n]) || pending_first_wb[held_keys[n]] >= 0)
        fail("a hit behind two held groups was issued while the overflow buffer was full");
    l2_hold = 1'b0;
    wait_idle(8000, "overflow of entries");
    check_counters("overflow of entries");

    l2_hold = 1'b1;
    for (int j = 0; j < MISS_LINES; j++) begin
      miss_lines[j] = random_line(7'(80 + j / 2));
      send(line_request(miss_lines[j], 3'd2));
    end
    for (int n = 0; n < 14; n++) begin
      request = new_request(3'd2);
      for (int i = 0; i < LANES; i++)
        request.addr[40 * i +: 40] = {miss_lines[(4 * n + i % 4) % MISS_LINES], 7'(random32())};
      send(request);
    end
    for (int n = 0; n < 3; n++)
      send(line_request(hit_lines[n], 3'd2));
    wait_cycles(300);
    l2_hold = 1'b0;
    wait_idle(12000, "overflow of slots");
  endtask

  // run 6: core reset alone with work in flight
  task automatic run_core_reset();
    logic [32:0] first_line;
    logic [32:0] second_line;
    int count;
    logic [31:0] data;
    logic error;
    logic aborted;
    logic fabric_done;
    longint functional_release;
    longint bypass_release;
    longint accepted_before;
    realtime edge_time;

    for (int round = 0; round < 3; round++) begin
      set_l2(15, 60, 20, 60, 1'b0);
      fill_pool(20, 5, 10 + round);
      send_pool_traffic(40, 3);
      wait_cycles(20 + 17 * round);

      // reset with misses and fills in flight
      assert_core_reset();
      send_queue.delete();
      fabric_done = 1'b0;
      fork
        begin
          wait_hclk(4);
          ahb_read(REG_STATUS, data, error);
          if (error || data[2] != 1'b1)
            fail($sformatf("STATUS during core reset: %h (error %b), core in reset expected", data, error));
          expect_error(1'b0, REG_REQUESTS, 3'd2, "counter read during core reset");
          expect_error(1'b1, REG_CONFIG, 3'd2, "CONFIG write during core reset");
          fabric_done = 1'b1;
        end
        begin
          wait_cycles(40);
          wait (fabric_done);
          send(line_request(random_line(7'(10 + round)), 3'(round)));
          release_core_reset();

          // first hclk cycle after the release
          @(negedge hclk);
          ahb_transfer_now(1'b0, REG_REQUESTS, 32'd0, 3'd2, data, error, aborted);
          if (!error)
            fail($sformatf("REQUESTS read in the first hclk cycle after rst_n release answered OKAY (%h)",
                           data));
        end
      join

      // the request waiting at req_ready is taken in the first ready cycle
      wait_core_ready("core reset");
      wait_cycles(2);
      if (last_accept_cycle != ready_rise_cycle)
        fail($sformatf("request waiting at req_ready rise accepted in cycle %0d, req_ready rose in %0d",
                       last_accept_cycle, ready_rise_cycle));
      ahb_read(REG_STATUS, data, error);
      if (error || data[2] != 1'b0)
        fail($sformatf("STATUS after the tag clear: %h (error %b), core in reset clear expected", data, error));

      // new misses on other lines of the same sets
      fill_pool(20, 5, 10 + round);
      send_pool_traffic(40, 3);
      wait_idle(12000, "after core reset");
      check_counters("after core reset");
    end

    // misses taken by the L2 with no beat returned, then reset, then one of the lines again
    set_l2(10, 10, 0, 100, 1'b0);
    l2_hold = 1'b1;
    first_line = random_line(7'd33);
    second_line = random_line(7'd34);
    send(line_request(first_line, 3'd2));
    send(line_request(second_line, 3'd2));
    count = 0;
    while (l2_live < 2 && count < 1000) begin
      @(negedge clk);
      count = count + 1;
    end
    core_reset_pulse(10);
    l2_hold = 1'b0;
    wait_core_ready("link reset");

    // the first entry taken after the reset gets a beat before its miss request is taken: dropped
    l2_refuse_misses = 1'b1;
    send(line_request(second_line, 3'd2));
    count = 0;
    while (!miss_valid && count < 1000) begin
      @(negedge clk);
      count = count + 1;
    end
    wait_cycles(4);
    inject_id = int'(miss_id);
    wait_cycles(30);
    l2_refuse_misses = 1'b0;
    wait_idle(4000, "link reset and a beat before its miss request");
    check_counters("link reset and a beat before its miss request");
    write_okay(REG_CONFIG, 32'h9, "clear fill error");

    // the same for entry 14, with fifteen lines taken before the reset and fifteen refused after it
    set_l2(10, 10, 0, 100, 1'b0);
    l2_hold = 1'b1;
    for (int j = 0; j < MISS_LINES - 1; j++)
      send(line_request(random_line(7'(j + 70)), 3'd2));
    wait_until_l2_holds(MISS_LINES - 1, "lines taken before a reset");
    core_reset_pulse(10);
    l2_hold = 1'b0;
    wait_core_ready("reset with fifteen lines taken");
    l2_refuse_misses = 1'b1;
    for (int j = 0; j < MISS_LINES - 1; j++)
      send(line_request(random_line(7'(j + 70)), 3'd2));
    count = 0;
    while ((send_queue.size() > 0 || driver_offering) && count < 1000) begin
      @(negedge clk);
      count = count + 1;
    end
    wait_cycles(8);
    read_expect(REG_OUTSTANDING, 32'(MISS_LINES - 1), "OUTSTANDING with fifteen miss requests refused");
    inject_id = MISS_LINES - 2;
    while (inject_id >= 0)
      @(negedge clk);
    wait_cycles(4);
    read_expect(REG_DROPPED_BEATS, 32'(shadow_dropped), "beat for entry 14 before its miss request was taken");
    l2_refuse_misses = 1'b0;
    wait_idle(8000, "fifteen lines after a reset");
    check_counters("fifteen lines after a reset");
    write_okay(REG_CONFIG, 32'h9, "clear fill error");

    // reset with a beat on the link and credits in use
    set_l2(4, 8, 0, 100, 1'b0);
    fill_pool(12, 6, 40);
    send_pool_traffic(12, 3);
    count = 0;
    forever begin
      @(negedge clk);
      #(clk_period / 8.0);
      count = count + 1;
      if (fill_valid || count > 2000)
        break;
    end
    if (!fill_valid)
      fail("no beat on the link to reset under");
    assert_core_reset();
    send_queue.delete();
    wait_cycles(12);
    release_core_reset();
    wait_core_ready("credits across reset");
    send_pool_traffic(20, 3);
    wait_idle(8000, "credits across reset");
    check_counters("credits across reset");

    // test mode bypasses the two-flop synchronizer, so req_ready rises two cycles earlier
    core_reset_pulse(10);
    wait_core_ready("functional release");
    functional_release = ready_rise_cycle - rst_release_cycle;
    @(negedge clk);
    test_mode = 1'b1;
    core_reset_pulse(10);
    wait_core_ready("test-mode release");
    bypass_release = ready_rise_cycle - rst_release_cycle;
    @(negedge clk);
    test_mode = 1'b0;
    $display("req_ready rose %0d cycles after a functional release, %0d after a test-mode one", functional_release,
             bypass_release);
    if (functional_release - bypass_release != 2)
      fail($sformatf("req_ready rose %0d cycles after a test-mode release, %0d expected (functional %0d)",
                     bypass_release, functional_release - 2, functional_release));
    fill_pool(8, 4, 60);
    send_pool_traffic(20, 3);
    wait_idle(8000, "after test-mode reset");
    check_counters("after test-mode reset");

    // In test mode rst_n reaches the core registers directly, so this pulse resets them between two
    // rising edges of clk. It falls while merged groups pass the tag compare one a cycle.
    set_l2(10, 10, 0, 100, 1'b0);
    l2_hold = 1'b1;
    first_line = random_line(7'd36);
    @(negedge clk);
    test_mode = 1'b1;
    accepted_before = shadow_requests;
    for (int n = 0; n < 40; n++)
      send(line_request(first_line, 3'd2));
    count = 0;
    while (shadow_requests < accepted_before + 24 && count < 1000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (shadow_requests < accepted_before + 24)
      fail("merged groups for a test-mode reset not accepted");
    @(posedge clk);
    edge_time = $realtime;
    #(clk_period * 0.2);
    wait_off_edges();
    rst_n = 1'b0;
    send_queue.delete();
    #(edge_time + clk_period * 0.8 - $realtime);
    wait_off_edges();
    rst_n = 1'b1;
    l2_hold = 1'b0;
    wait_core_ready("test-mode reset between clock edges");
    @(negedge clk);
    test_mode = 1'b0;
    read_expect(REG_MERGES, 32'd0, "MERGES after a test-mode reset under merges");
    check_counters("after a test-mode reset under merges");
    fill_pool(8, 4, 60);
    send_pool_traffic(20, 3);
    wait_idle(8000, "after a test-mode reset under merges");
    check_counters("after a test-mode reset under merges");
  endtask

  // run 7: fabric reset alone
  task automatic run_fabric_reset();
    logic [31:0] data;
    logic error;
    logic aborted;
    logic [31:0] config_value;

    // a write and a read in the first cycle after hresetn
    fabric_reset_pulse(3);
    ahb_transfer_now(1'b1, REG_CONFIG, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail("CONFIG write in the first cycle after hresetn not served");
    ahb_transfer_now(1'b0, REG_CONFIG, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted || data != 32'h0)
      fail($sformatf("CONFIG read after the first write after hresetn: %h (error %b), 0 expected", data, error));
    fabric_reset_pulse(2);
    ahb_transfer_now(1'b0, REG_CONFIG, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted || data != 32'h0)
      fail($sformatf("CONFIG read in the first cycle after hresetn: %h (error %b), 0 expected", data, error));
    fabric_reset_pulse(4);
    ahb_transfer_now(1'b1, REG_CONFIG, 32'h1, 3'd2, data, error, aborted);
    if (error || aborted)
      fail("CONFIG write in the first cycle after hresetn not served");
    read_expect(REG_CONFIG, 32'h1, "CONFIG after enable");

    // fabric resets in mid-traffic and in mid-transfer
    set_l2(10, 50, 20, 70, 1'b0);
    fill_pool(16, 4, 90);
    fork
      send_pool_traffic(150, 3);
      begin
        for (int n = 0; n < 8; n++) begin
          wait_hclk(random_range(5, 40));
          fork
            begin
              @(negedge hclk);
              ahb_transfer_now(1'b0, REG_REQUESTS, 32'd0, 3'd2, data, error, aborted);
            end
            begin
              wait_hclk(1 + n % 5);
              fabric_reset_pulse(2 + n % 3);
            end
          join
          read_expect(REG_CONFIG, 32'h1, "CONFIG after a fabric reset in mid-traffic");
        end
      end
    join
    wait_idle(12000, "traffic across fabric resets");

    // a disabled unit stays disabled across fabric resets
    send_pool_traffic(10, 2);
    write_okay(REG_CONFIG, 32'h0, "disable");
    wait_cycles(20);
    config_value = 32'h0;
    for (int n = 0; n < 4; n++) begin
      send(pool_request(2));
      fork
        begin
          @(negedge hclk);
          ahb_transfer_now(1'b1, n % 2 == 0 ? REG_REQUESTS : REG_HITS, 32'h1, 3'd2, data, error, aborted);
        end
        begin
          wait_hclk(1 + n);
          fabric_reset_pulse(2);
        end
      join
      read_expect(REG_CONFIG, config_value, "CONFIG after a fabric reset while disabled");
      if (req_ready)
        fail("req_ready high while CONFIG enable is clear");
    end
    write_okay(REG_CONFIG, 32'h1, "enable");
    wait_idle(8000, "traffic after enable");

    // a fabric reset inside a core reset, and inside the tag clear after it: the first transfer after
    // hresetn reaches a core register while the core is in reset, so it must end in ERROR
    for (int round = 0; round < 4; round++) begin
      assert_core_reset();
      if (round < 2) begin
        wait_cycles(6);
      end else begin
        wait_cycles(4);
        release_core_reset();
        wait_cycles(20 + 30 * (round - 2));
      end
      fabric_reset_pulse(2);
      ahb_transfer_now(round % 2 == 0, round % 2 == 0 ? REG_CONFIG : REG_REQUESTS, 32'h0, 3'd2, data, error,
                       aborted);
      if (!error)
        fail($sformatf("%s in the first cycle after hresetn, with the core in reset (%s), answered OKAY (%h)",
                       round % 2 == 0 ? "CONFIG write" : "counter read", round < 2 ? "rst_n asserted" :
                       "tag clear", data));

      // the core-in-reset bit passes a synchronizer that hresetn restarts
      wait_hclk(4);
      ahb_read(REG_STATUS, data, error);
      if (error || data[2] != 1'b1)
        fail($sformatf("STATUS %h (error %b) with the core in reset after hresetn", data, error));
      if (round < 2)
        release_core_reset();
      wait_core_ready("fabric reset inside a core reset");
      read_expect(REG_CONFIG, 32'h1, "CONFIG after a refused write");
    end
  endtask

  // run 8: registers
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    int count;

    // reset values
    read_expect(REG_CONFIG, 32'h1, "CONFIG reset value");
    read_expect(REG_STATUS, 32'h1, "STATUS idle after reset");
    read_expect(REG_OUTSTANDING, 32'h0, "OUTSTANDING after reset");
    for (int r = 0; r < 8; r++)
      read_expect(12'(REG_REQUESTS + 4 * r), 32'h0, "counter after reset");

    // errors
    expect_error(1'b0, REG_CONFIG, 3'd0, "byte read");
    expect_error(1'b0, REG_CONFIG, 3'd1, "halfword read");
    expect_error(1'b1, REG_CONFIG, 3'd0, "byte write");
    expect_error(1'b0, REG_REQUESTS, 3'd3, "doubleword read");
    expect_error(1'b0, 12'h011, 3'd2, "misaligned read");
    expect_error(1'b1, 12'h002, 3'd2, "misaligned write");
    expect_error(1'b0, 12'h00C, 3'd2, "unmapped read at 0x00C");
    expect_error(1'b0, 12'h030, 3'd2, "unmapped read at 0x030");
    expect_error(1'b0, 12'hFFC, 3'd2, "unmapped read at 0xFFC");
    expect_error(1'b1, 12'h800, 3'd2, "unmapped write at 0x800");
    expect_error(1'b1, REG_STATUS, 3'd2, "write to STATUS");
    expect_error(1'b1, REG_OUTSTANDING, 3'd2, "write to OUTSTANDING");
    for (int r = 0; r < 8; r++)
      expect_error(1'b1, 12'(REG_REQUESTS + 4 * r), 3'd2, "write to a counter");
    read_expect(REG_CONFIG, 32'h1, "CONFIG after the error cases");

    // IDLE and BUSY transfers to the slave get a zero-wait OKAY
    for (int n = 0; n < 4; n++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = n % 2 == 0 ? 2'b00 : 2'b01;
      ahb_haddr = n < 2 ? REG_REQUESTS : 12'h00C;
      ahb_hwrite = n[1];
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_idle_bus();
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("%s transfer answered hreadyout %b hresp %b, a zero-wait OKAY expected",
                       n % 2 == 0 ? "IDLE" : "BUSY", ahb_hreadyout, ahb_hresp));
    end

    // unused bits are ignored on writes
    write_okay(REG_CONFIG, 32'hFFFF_FF01, "CONFIG with unused bits set");
    read_expect(REG_CONFIG, 32'h1, "CONFIG after a write with unused bits set");

    // counters against traffic
    set_l2(10, 40, 20, 80, 1'b0);
    fill_pool(16, 4, 30);
    send_pool_traffic(80, 4);
    wait_idle(12000, "counter traffic");
    check_counters("counter traffic");
    clear_counters();
    read_expect(REG_CONFIG, 32'h1, "CONFIG after clear counters");
    check_counters("after clear");

    // enable off
    write_okay(REG_CONFIG, 32'h0, "disable");
    @(negedge clk);
    if (req_ready)
      fail("req_ready high after the write that cleared enable completed");
    wait_cycles(6);
    for (int n = 0; n < 4; n++)
      send(pool_request(2));
    count = 0;
    repeat (200) begin
      @(negedge clk);
      if (req_ready)
        count = count + 1;
    end
    if (count != 0)
      fail($sformatf("req_ready high in %0d cycles with enable clear", count));
    if (shadow_requests != 0)
      fail("requests accepted with enable clear");
    write_okay(REG_CONFIG, 32'h1, "enable");
    wait_idle(8000, "after enable");

    // enable off with misses in flight: accepted work completes
    fill_pool(8, 4, 50);
    for (int n = 0; n < 3; n++)
      send(pool_request(3));
    wait_cycles(3);
    write_okay(REG_CONFIG, 32'h0, "disable under traffic");
    @(negedge clk);
    if (req_ready)
      fail("req_ready high after the write that cleared enable completed");
    for (int n = 0; n < 3; n++)
      send(pool_request(3));
    count = 0;
    while (pending_count > 0 && count < 4000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (pending_count != 0)
      fail($sformatf("%0d accepted requests left after 4000 cycles with enable clear", pending_count));
    repeat (20) begin
      @(negedge clk);
      if (req_ready)
        fail("req_ready high with enable clear");
    end
    write_okay(REG_CONFIG, 32'h1, "enable");
    wait_idle(8000, "after enable under traffic");

    // dropped beats: a wrong id and a duplicate
    fill_pool(16, 4, 70);
    inject_bad_id = 2;
    inject_duplicate = 2;
    send_pool_traffic(30, 3);
    wait_idle(12000, "dropped beats");
    read_value(REG_STATUS, status);
    if (status[1] != 1'b1)
      fail($sformatf("STATUS %h after dropped beats, fill error expected", status));
    check_counters("dropped beats");
    write_okay(REG_CONFIG, 32'h9, "clear fill error");
    wait_hclk(8);
    read_expect(REG_STATUS, 32'h1, "STATUS after clear fill error");
    read_expect(REG_CONFIG, 32'h1, "CONFIG after clear fill error");

    // beats naming entries that have been freed
    for (int id = 0; id < 4; id++) begin
      inject_id = id == 3 ? MISS_LINES - 1 : id;
      wait_cycles(6);
    end
    wait_idle(2000, "beats for free entries");
    check_counters("beats for free entries");

    // outstanding read under traffic
    set_l2(40, 120, 10, 50, 1'b0);
    fill_pool(32, 16, 0);
    fork
      send_pool_traffic(120, 4);
      begin
        for (int n = 0; n < 60; n++) begin
          track_outstanding = 1'b1;
          outstanding_low = 1000;
          outstanding_high = -1;
          @(negedge clk);
          read_value(REG_OUTSTANDING, data);
          @(negedge clk);
          track_outstanding = 1'b0;
          if (int'(data) > MISS_LINES)
            fail($sformatf("OUTSTANDING read %0d, above MISS_LINES", data));
          else if (int'(data) < outstanding_low || int'(data) > outstanding_high)
            fail($sformatf("OUTSTANDING read %0d while the traffic allowed %0d to %0d", data, outstanding_low,
                           outstanding_high));
          wait_hclk(random_range(1, 20));
        end
      end
    join
    wait_idle(12000, "outstanding reads");
  endtask

  // run 9: invalidate
  task automatic run_invalidate();
    logic [32:0] resident[8];
    logic [31:0] data;
    logic error;
    logic aborted;
    longint write_start;
    longint write_end;
    longint first;
    logic before_clear;
    int cleared_rounds;
    longint misses_before;
    longint start;
    int polls;
    logic [32:0] line;

    set_l2(200, 200, 0, 100, 1'b0);
    for (int j = 0; j < 8; j++) begin
      resident[j] = random_line(7'(j * 3 + 1));
      send(line_request(resident[j], 3'd2));
    end
    wait_idle(4000, "warm");

    // invalidate under a miss every few cycles
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          send(line_request(random_line(7'(random32())), 3'd2));
          wait_cycles(random_range(2, 6));
        end
      end
      begin
        wait_cycles(150);
        write_okay(REG_CONFIG, 32'h3, "invalidate under traffic");
        start = cycle;
        polls = 0;
        data = 32'h2;
        while (data[1] && cycle - start < INVALIDATE_BOUND) begin
          read_value(REG_CONFIG, data);
          polls = polls + 1;
        end
        if (data[1])
          fail($sformatf("invalidate under traffic not done %0d cycles after the write", INVALIDATE_BOUND));
        else
          $display("invalidate under traffic done within %0d cycles", cycle - start);
      end
    join
    wait_idle(40000, "traffic around invalidate");

    // every line misses once afterwards
    set_l2(10, 20, 0, 100, 1'b0);
    write_okay(REG_CONFIG, 32'h3, "invalidate when idle");
    wait_invalidate_done();
    for (int j = 0; j < 8; j++) begin
      misses_before = shadow_misses;
      send_and_wait(line_request(resident[j], 3'd2), "after invalidate");
      if (shadow_misses != misses_before + 1)
        fail($sformatf("line %h after invalidate: %0d miss requests, 1 expected", resident[j],
                       shadow_misses - misses_before));
      misses_before = shadow_misses;
      send_and_wait(line_request(resident[j], 3'd6), "second access after invalidate");
      if (shadow_misses != misses_before)
        fail($sformatf("line %h missed again after its refill", resident[j]));
    end

    // invalidate while traffic pauses, with a miss from 8 cycles before the write to 16 after it
    cleared_rounds = 0;
    for (int round = 0; round < 25; round++) begin
      line = random_line(7'(round + 70));
      if (round < 8) begin
        send(line_request(line, 3'd2));
        wait_cycles(8 - round);
      end
      fork
        begin
          @(negedge hclk);
          write_start = cycle;
          ahb_transfer_now(1'b1, REG_CONFIG, 32'h3, 3'd2, data, error, aborted);
          write_end = cycle;
          if (error || aborted)
            fail("invalidate beside a miss not accepted");
        end
        begin
          if (round >= 8) begin
            wait_cycles(round - 8);
            send(line_request(line, 3'd2));
          end
        end
      join
      wait_invalidate_done();
      wait_idle(4000, "miss beside invalidate");

      // a group issued before the write reached the core sends its miss by the write's end, and its
      // line is cleared; a group held by the invalidate sends it after the 128-cycle clear
      if (misses_since(line, write_start - 16, first) != 1)
        fail($sformatf("line %h beside an invalidate sent %0d miss requests, 1 expected", line,
                       misses_since(line, write_start - 16, first)));
      before_clear = first <= write_end + 64;
      if (before_clear)
        cleared_rounds = cleared_rounds + 1;
      if (write_end - write_start >= 64)
        fail($sformatf("invalidate write took %0d cycles, too long to tell the cases apart",
                       write_end - write_start));
      start = cycle;
      send_and_wait(line_request(line, 3'd6), "after invalidate beside a miss");
      if (misses_since(line, start, first) != (before_clear ? 1 : 0))
        fail($sformatf("line %h (miss %s the clear) %s after the invalidate", line,
                       before_clear ? "before" : "after", before_clear ? "hit, a miss expected" :
                       "missed, a hit expected"));
    end
    $display("invalidate beside a miss: %0d of 25 misses issued before the clear", cleared_rounds);
    check_counters("invalidate");
  endtask

  task automatic wait_invalidate_done();
    logic [31:0] data;
    longint start;
    start = cycle;
    data = 32'h2;
    while (data[1] && cycle - start < INVALIDATE_BOUND)
      read_value(REG_CONFIG, data);
    if (data[1])
      fail($sformatf("invalidate not done %0d cycles after the write", INVALIDATE_BOUND));
  endtask

  // run 10: each reset alone at every phase of a transfer
  task automatic load_known_counters(output logic [31:0] values[12]);
    request_t request;
    logic [32:0] line;
    line = random_line(7'(random32()));
    send(line_request(line, 3'd2));
    request = new_request(3'd2);
    for (int i = 0; i < LANES; i++)
      request.addr[40 * i +: 40] = {i < 16 ? line : random_line(7'(random32())), 7'(random32())};
    request.addr[40 * 16 +: 40] = {random_line(7'(random32())), 7'd0};
    send(request);
    wait_idle(4000, "known counters");
    for (int r = 0; r < 12; r++)
      if (r != 3)
        read_value(12'(4 * r), values[r]);
  endtask

  task automatic run_reset_phases();
    logic [31:0] values[12];
    logic [31:0] data;
    logic [31:0] config_old;
    logic [31:0] config_new;
    logic [31:0] seen;
    logic error;
    logic aborted;
    real offset;
    int trials;
    int outcome[2];

    set_l2(8, 12, 0, 100, 1'b0);
    if (!$value$plusargs("trials=%d", trials))
      trials = 24;

    // core reset during a CONFIG write
    outcome = '{0, 0};
    for (int n = 0; n < trials; n++) begin
      offset = 0.11 + n * 0.97;
      fork
        begin
          @(negedge hclk);
          ahb_transfer_now(1'b1, REG_CONFIG, 32'h0, 3'd2, data, error, aborted);
          outcome[error] = outcome[error] + 1;
        end
        begin
          @(negedge hclk);
          #(offset);
          core_reset_pulse(4 + n % 3);
        end
      join
      wait_core_ready("reset during a write");
      read_expect(REG_CONFIG, 32'h1, $sformatf("CONFIG after rst_n at %0.2f ns into a write", offset));
      read_expect(REG_REQUESTS, 32'h0, "REQUESTS after rst_n");
    end
    $display("rst_n across a CONFIG write: %0d OKAY, %0d ERROR", outcome[0], outcome[1]);

    // core reset during a counter read
    outcome = '{0, 0};
    for (int n = 0; n < trials; n++) begin
      offset = 0.07 + n * 0.93;
      load_known_counters(values);
      fork
        begin
          @(negedge hclk);
          ahb_transfer_now(1'b0, REG_LINES, 32'h0, 3'd2, data, error, aborted);
          outcome[error] = outcome[error] + 1;
          if (!error && data != values[5])
            fail($sformatf("LINES read across rst_n at %0.2f ns answered OKAY with %h, %h held before", offset,
                           data, values[5]));
        end
        begin
          @(negedge hclk);
          #(offset);
          core_reset_pulse(4 + n % 3);
        end
      join
      wait_core_ready("reset during a read");
    end
    $display("rst_n across a counter read: %0d OKAY, %0d ERROR", outcome[0], outcome[1]);

    // fabric reset during a CONFIG write
    outcome = '{0, 0};
    config_old = 32'h1;
    for (int n = 0; n < trials; n++) begin
      config_new = {31'd0, ~config_old[0]};
      wait_cycles(n % 7);
      fork
        begin
          @(negedge hclk);
          ahb_transfer_now(1'b1, REG_CONFIG, config_new, 3'd2, data, error, aborted);
        end
        begin
          wait_hclk(n % 9);
          fabric_reset_pulse(1 + n % 2);
        end
      join
      ahb_transfer_now(1'b0, REG_CONFIG, 32'd0, 3'd2, seen, error, aborted);
      if (error || (seen != config_old && seen != config_new))
        fail($sformatf("CONFIG after hresetn %0d cycles into a write of %h over %h: %h (error %b)", n % 9,
                       config_new, config_old, seen, error));
      wait_hclk(30);
      read_value(REG_CONFIG, data);
      if (data != seen && data != config_new)
        fail($sformatf("CONFIG moved from %h to %h after the fabric reset", seen, data));
      outcome[data == config_new] = outcome[data == config_new] + 1;
      config_old = data;
    end
    $display("hresetn across a CONFIG write: %0d kept the old value, %0d took the new", outcome[0], outcome[1]);
    write_okay(REG_CONFIG, 32'h1, "enable");

    // fabric reset during a counter read, then the first read is of another register
    load_known_counters(values);
    outcome = '{0, 0};
    for (int n = 0; n < trials; n++) begin
      wait_cycles(n % 5);
      fork
        begin
          @(negedge hclk);
          ahb_transfer_now(1'b0, REG_REQUESTS, 32'd0, 3'd2, data, error, aborted);
          outcome[aborted] = outcome[aborted] + 1;
          if (!aborted && (error || data != values[4]))
            fail($sformatf("REQUESTS read beside hresetn: %h (error %b), %h expected", data, error, values[4]));
        end
        begin
          wait_hclk(n % 9);
          fabric_reset_pulse(1 + n % 2);
        end
      join
      ahb_transfer_now(1'b0, REG_LINES, 32'd0, 3'd2, data, error, aborted);
      if (error || aborted || data != values[5])
        fail($sformatf("first read after hresetn %0d cycles into a read: LINES %h (error %b), %h expected",
                       n % 9, data, error, values[5]));
    end
    $display("hresetn across a counter read: %0d completed, %0d cut off", outcome[0], outcome[1]);

    // a write is the first access after a cut read
    config_new = 32'h1;
    for (int n = 0; n < 12; n++) begin
      config_new = {31'd0, ~config_new[0]};
      wait_cycles(n % 5);
      fork
        begin
          @(negedge hclk);
          ahb_transfer_now(1'b0, REG_REQUESTS, 32'd0, 3'd2, data, error, aborted);
        end
        begin
          wait_hclk(n % 6);
          fabric_reset_pulse(1 + n % 2);
        end
      join
      ahb_transfer_now(1'b1, REG_CONFIG, config_new, 3'd2, data, error, aborted);
      if (error || aborted)
        fail($sformatf("CONFIG write after hresetn %0d cycles into a read not served", n % 6));
      read_expect(REG_CONFIG, config_new, "CONFIG written first after a cut read");
    end
    write_okay(REG_CONFIG, 32'h1, "enable");
    for (int r = 4; r < 12; r++)
      read_expect(12'(4 * r), values[r], "counter after fabric resets");
  endtask

  // run 11: reference vectors
  task automatic run_vectors();
    string list;
    string files[$];
    string current;
    int start;
    if (!$value$plusargs("cases=%s", list))
      list = {"tests/cases/sequential_seed1.txt,tests/cases/sequential_seed2.txt,",
              "tests/cases/sequential_seed3.txt,tests/cases/sequential_seed4.txt"};
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          files.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    set_l2(10, 30, 10, 80, 1'b0);
    foreach (files[f]) begin
      if (f > 0) begin
        core_reset_pulse(6);
        wait_core_ready("vector file");
      end
      run_vector_file(files[f]);
    end
  endtask

  task automatic run_vector_file(input string path);
    int file;
    int count;
    int requests;
    string text;
    string fields[$];
    request_t request;
    logic [63:0] value;
    int key;
    logic [31:0] register_value;
    logic [11:0] register_address;
    logic have_request;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      return;
    end
    requests = 0;
    have_request = 1'b0;
    while (!$feof(file)) begin
      text = "";
      count = $fgets(text, file);
      if (count == 0)
        break;
      split_fields(text, fields);
      if (fields.size() == 0)
        continue;
      if (fields[0] == "R") begin
        if (fields.size() != 37) begin
          fail($sformatf("%s: R record with %0d fields", path, fields.size()));
          continue;
        end
        if (have_request) begin
          send_and_wait(request, path);
          requests = requests + 1;
        end
        request.warp = 6'(hex_field(fields[1]));
        request.dest = 8'(hex_field(fields[2]));
        request.size = 3'(hex_field(fields[3]));
        request.mask = 32'(hex_field(fields[4]));
        for (int i = 0; i < LANES; i++)
          request.addr[40 * i +: 40] = 40'(hex_field(fields[5 + i]));
        have_request = 1'b1;
      end else if (fields[0] == "E") begin
        if (fields.size() != 36) begin
          fail($sformatf("%s: E record with %0d fields", path, fields.size()));
          continue;
        end
        key = request_key(6'(hex_field(fields[1])), 8'(hex_field(fields[2])));
        if (!have_request || key != request_key(request.warp, request.dest)) begin
          fail($sformatf("%s: E record for warp %s reg %s does not follow its request", path, fields[1],
                         fields[2]));
          continue;
        end
        expect_mask[key] = 32'(hex_field(fields[3]));
        for (int i = 0; i < LANES; i++)
          expect_data[key][32 * i +: 32] = 32'(hex_field(fields[4 + i]));
      end else if (fields[0] == "C") begin
        if (have_request) begin
          send_and_wait(request, path);
          requests = requests + 1;
          have_request = 1'b0;
        end
        if (fields.size() != 3 || !counter_address(fields[1], register_address)) begin
          fail($sformatf("%s: bad counter record %s", path, text));
          continue;
        end
        read_value(register_address, register_value);
        if (longint'(register_value) != longint'(hex_field(fields[2])))
          fail($sformatf("%s: %s is %0d, the vector expects %0d", path, fields[1], register_value,
                         hex_field(fields[2])));
      end else begin
        fail($sformatf("%s: unknown record %s", path, fields[0]));
      end
    end
    if (have_request) begin
      send_and_wait(request, path);
      requests = requests + 1;
    end
    $fclose(file);
    $display("%s: %0d requests", path, requests);
    if (requests == 0)
      fail($sformatf("%s holds no request", path));
    foreach (expect_mask[k])
      fail($sformatf("%s: expected writeback of warp %0d reg %0d never completed", path, k >> 8, k & 255));
    expect_mask.delete();
    expect_data.delete();
  endtask

  function automatic logic [63:0] hex_field(input string field);
    logic [63:0] value;
    value = 64'd0;
    void'($sscanf(field, "%h", value));
    return value;
  endfunction

  function automatic logic counter_address(input string name, output logic [11:0] address);
    address = 12'd0;
    case (name)
      "REQUESTS": address = REG_REQUESTS;
      "LINES": address = REG_LINES;
      "HITS": address = REG_HITS;
      "MISSES": address = REG_MISSES;
      "MERGES": address = REG_MERGES;
      "FILL_BEATS": address = REG_FILL_BEATS;
      "REPLAYS": address = REG_REPLAYS;
      "DROPPED_BEATS": address = REG_DROPPED_BEATS;
      "OUTSTANDING": address = REG_OUTSTANDING;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic split_fields(input string text, output string fields[$]);
    int start;
    logic in_field;
    fields.delete();
    in_field = 1'b0;
    start = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#")
        break;
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        if (in_field)
          fields.push_back(text.substr(start, i - 1));
        in_field = 1'b0;
      end else if (!in_field) begin
        in_field = 1'b1;
        start = i;
      end
      if (i == text.len() - 1 && in_field)
        fields.push_back(text.substr(start, i));
    end
  endtask

  // watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 400000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  // main sequence
  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    checks_armed = 1'b0;
    core_ready_seen = 1'b0;
    driver_offering = 1'b0;
    driver_gap_percent = 0;
    next_key = 0;
    watch_key = -1;
    pending_count = 0;
    last_latency = -1;
    last_accept_cycle = -1;
    wb_count = 0;
    window_start = -1;
    window_end = -1;
    window_wb = 0;
    shadow_requests = 0;
    shadow_lines = 0;
    shadow_misses = 0;
    shadow_beats = 0;
    shadow_dropped = 0;
    rst_seen_low = 1'b0;
    rst_release_cycle = 0;
    waiting_ready = 1'b0;
    ready_rise_cycle = 0;
    credits_after_ready = 0;
    credit_window_open = 1'b0;
    for (int s = 0; s < L2_SLOTS; s++) begin
      l2_used[s] = 1'b0;
      l2_line[s] = '0;
      l2_id[s] = '0;
      l2_due[s] = 0;
      l2_order[s] = 0;
      l2_unsent[s] = '0;
    end
    l2_credits = 0;
    l2_sequence = 0;
    l2_live = 0;
    l2_hold = 1'b0;
    l2_held_sets = '0;
    l2_released_line = '1;
    l2_refuse_misses = 1'b0;
    inject_id = -1;
    inject_bad_id = 0;
    inject_duplicate = 0;
    miss_pending_prev = 1'b0;
    miss_held_valid = 1'b0;
    reset_cycles = 0;
    fabric_first_access = 1'b1;
    hcycle = 0;
    core_access_end = -1000;
    fabric_release_hcycle = -1000;
    miss_log.delete();
    miss_log_cycle.delete();
    miss_log_id.delete();
    miss_addr_prev = '0;
    miss_id_prev = '0;
    track_outstanding = 1'b0;
    outstanding_low = 0;
    outstanding_high = 0;
    sample_hresetn_at_edge = 1'b0;
    set_l2(10, 40, 0, 100, 1'b0);
    bench_running = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (rng_state == 32'd0)
      rng_state = 32'h1;
    if (test_name == "misses" || test_name == "outstanding")
      l2_stall_percent = 25;

    rst_n = 1'b1;
    hresetn = 1'b1;
    req_valid = 1'b0;
    req_addr = '0;
    req_mask = '0;
    req_warp = '0;
    req_reg = '0;
    req_size = '0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = '0;
    fill_data = '0;
    ahb_hwdata = '0;
    ahb_idle_bus();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "misses": run_misses();
      "set_full": run_set_full();
      "outstanding": run_outstanding();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      "invalidate": run_invalidate();
      "reset_phases": run_reset_phases();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(20000, "end of run");
    check_counters("end of run");
    $display("run %s: %0d cycles, %0d writebacks", test_name, cycle, wb_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
