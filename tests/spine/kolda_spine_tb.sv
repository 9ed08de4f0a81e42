`timescale 1ns/1ps

module kolda_spine_tb #(
  parameter int MISS_LINES = 16
);

  localparam int IDS = 16384;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [1279:0] req_addr = '0;
  logic [31:0]   req_mask = '0;
  logic [5:0]    req_warp = '0;
  logic [7:0]    req_reg = '0;
  logic [2:0]    req_size = '0;
  logic          wb_valid;
  logic [1023:0] wb_data;
  logic [31:0]   wb_mask;
  logic [5:0]    wb_warp;
  logic [7:0]    wb_reg;
  logic          miss_valid;
  logic          miss_ready = 1'b0;
  logic [32:0]   miss_addr;
  logic [4:0]    miss_id;
  logic          fill_valid = 1'b0;
  logic [4:0]    fill_id = '0;
  logic [1:0]    fill_beat = '0;
  logic [255:0]  fill_data = '0;
  logic          fill_credit;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic          ahb_hready = 1'b1;
  logic [31:0]   ahb_hwdata = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [20:0]   scan_out;

  kolda_lsu #(
    .MISS_LINES (MISS_LINES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_mask      (req_mask),
    .req_warp      (req_warp),
    .req_reg       (req_reg),
    .req_size      (req_size),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .wb_warp       (wb_warp),
    .wb_reg        (wb_reg),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .miss_id       (miss_id),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // memory content, a fixed function of the byte address
  function automatic logic [7:0] memory_byte(logic [39:0] address);
    int sum;
    sum = 1 * address[7:0] + 7 * address[15:8] + 13 * address[23:16] + 29 * address[31:24]
        + 31 * address[39:32] + 'h5a;
    return 8'(sum % 256);
  endfunction

  function automatic logic [31:0] load_value(logic [39:0] address, logic [2:0] size);
    int count;
    logic [39:0] base;
    logic [31:0] value;
    count = (size[1:0] == 2'd0) ? 1 : (size[1:0] == 2'd1) ? 2 : 4;
    base = address & ~40'(count - 1);
    value = '0;
    for (int index = 0; index < count; index++)
      value[8 * index +: 8] = memory_byte(base + 40'(index));
    if (size[2] && count == 1 && value[7])
      value[31:8] = '1;
    if (size[2] && count == 2 && value[15])
      value[31:16] = '1;
    return value;
  endfunction

  // scoreboard, indexed by {warp, register}
  logic [31:0] expected [IDS][32];
  logic [31:0] pending_mask [IDS];
  int          accept_cycle [IDS];
  int          first_wb_cycle [IDS];
  int          cycle = 0;
  int          errors = 0;
  int          accepted = 0;
  int          writebacks = 0;
  int          lanes_written = 0;
  int          next_id = 0;
  int          last_latency = -1;
  int          credits = 0;
  int          credit_pulses = 0;
  int          misses_seen = 0;
  int          dropped_seen = 0;
  bit          checking = 1'b1;

  task automatic fail(string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // acceptance
  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready) begin
      int id;
      id = {req_warp, req_reg};
      if (pending_mask[id] != 0)
        fail($sformatf("id %0d reused while outstanding", id));
      pending_mask[id] = req_mask;
      accept_cycle[id] = cycle;
      first_wb_cycle[id] = -1;
      for (int lane = 0; lane < 32; lane++)
        expected[id][lane] = load_value(req_addr[40 * lane +: 40], req_size);
      accepted++;
    end
  end

  // writeback check
  always @(posedge clk) begin
    if (rst_n && wb_valid) begin
      int id;
      id = {wb_warp, wb_reg};
      writebacks++;
      if ((wb_mask & ~pending_mask[id]) != 0)
        fail($sformatf("id %0d written lanes %h not pending (%h)", id, wb_mask, pending_mask[id]));
      if (wb_mask == 0)
        fail($sformatf("id %0d writeback with an empty mask", id));
      for (int lane = 0; lane < 32; lane++) begin
        if (wb_mask[lane]) begin
          lanes_written++;
          if (wb_data[32 * lane +: 32] !== expected[id][lane])
            fail($sformatf("id %0d lane %0d data %h expected %h", id, lane,
                           wb_data[32 * lane +: 32], expected[id][lane]));
        end else if (wb_data[32 * lane +: 32] !== 32'd0) begin
          fail($sformatf("id %0d lane %0d not in mask but %h", id, lane, wb_data[32 * lane +: 32]));
        end
      end
      if (first_wb_cycle[id] < 0) begin
        first_wb_cycle[id] = cycle;
        last_latency = cycle - accept_cycle[id];
      end
      pending_mask[id] = pending_mask[id] & ~wb_mask;
    end
    if (rst_n && !wb_valid && (wb_data !== '0 || wb_mask !== '0 || wb_warp !== '0 || wb_reg !== '0))
      fail("writeback outputs not zero while wb_valid is low");
    if (checking && (^{req_ready, wb_valid, miss_valid, fill_credit, ahb_hreadyout, ahb_hresp} === 1'bx))
      fail("control output unknown");
  end

  // a line is never held by two live CAM entries, since misses to one line merge
  always @(posedge clk) begin
    if (rst_n) begin
      for (int first = 0; first < MISS_LINES; first++)
        for (int second = first + 1; second < MISS_LINES; second++)
          if (dut.u_line_cam.live[first] && dut.u_line_cam.live[second]
              && dut.u_line_cam.entry_line[first] == dut.u_line_cam.entry_line[second])
            fail($sformatf("CAM entries %0d and %0d hold one line", first, second));
    end
  end

  // L2 model: misses taken at random, four beats each in random order and time
  typedef struct {
    logic [32:0] line;
    logic [4:0]  id;
    logic [1:0]  beat;
    int          due;
  } beat_t;

  beat_t beats [$];
  bit    id_busy [32];
  int    miss_ready_percent = 100;
  int    latency_min = 6;
  int    latency_max = 40;
  int    bogus_percent = 0;
  int    bogus_sent = 0;
  int    dropped_counted = 0;
  bit [3:0] sent_beats [32];

  always @(posedge clk)
    if (rst_n && dut.ev_dropped_beat)
      dropped_counted++;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats.delete();
      credits = 0;
      for (int id = 0; id < 32; id++)
        id_busy[id] = 1'b0;
    end else begin
      if (fill_credit) begin
        credits++;
        credit_pulses++;
      end
      if (miss_valid && miss_ready) begin
        int base;
        misses_seen++;
        if (id_busy[miss_id])
          fail($sformatf("miss id %0d reused while outstanding", miss_id));
        if (miss_id >= MISS_LINES)
          fail($sformatf("miss id %0d out of range", miss_id));
        id_busy[miss_id] = 1'b1;
        sent_beats[miss_id] = 4'd0;
        base = cycle + $urandom_range(latency_max, latency_min);
        for (int beat = 0; beat < 4; beat++) begin
          beat_t item;
          item.line = miss_addr;
          item.id = miss_id;
          item.beat = 2'(beat);
          item.due = base + $urandom_range(8, 0);
          beats.push_back(item);
        end
      end
    end
  end

  always @(negedge clk) begin
    miss_ready <= rst_n && ($urandom_range(99, 0) < miss_ready_percent);
    fill_valid <= 1'b0;
    if (rst_n && credits > 0 && beats.size() > 0) begin
      int pick;
      int ready_count;
      ready_count = 0;
      pick = -1;
      foreach (beats[index])
        if (beats[index].due <= cycle) begin
          ready_count++;
          if ($urandom_range(ready_count - 1, 0) == 0)
            pick = index;
        end
      if (pick < 0 && $urandom_range(99, 0) < bogus_percent) begin
        int id;
        int beat;
        // a beat for an id with no miss at the L2, or a second copy of a beat
        id = $urandom_range(31, 0);
        beat = $urandom_range(3, 0);
        if (!id_busy[id] || sent_beats[id][beat]) begin
          credits--;
          bogus_sent++;
          fill_valid <= 1'b1;
          fill_id <= 5'(id);
          fill_beat <= 2'(beat);
          fill_data <= {8{$urandom()}};
        end
      end else if (pick >= 0) begin
        beat_t item;
        item = beats[pick];
        beats.delete(pick);
        credits--;
        fill_valid <= 1'b1;
        fill_id <= item.id;
        fill_beat <= item.beat;
        sent_beats[item.id][item.beat] = 1'b1;
        for (int index = 0; index < 32; index++)
          fill_data[8 * index +: 8] <= memory_byte({item.line, 7'd0} + 40'(32 * item.beat + index));
        begin
          bit more;
          more = 1'b0;
          foreach (beats[index])
            if (beats[index].id == item.id)
              more = 1'b1;
          if (!more)
            id_busy[item.id] = 1'b0;
        end
      end
    end
  end

  // request driver: tests queue requests, which are driven at the falling
  // edge and taken at the rising edge
  typedef struct {
    logic [1279:0] addr;
    logic [31:0]   mask;
    logic [2:0]    size;
    int            delay;
  } request_t;

  request_t    requests [$];
  logic [39:0] lane_address [32];
  logic [31:0] lane_mask;
  logic [2:0]  lane_size;
  bit          taken = 1'b0;
  int          delay_left = 0;

  always @(posedge clk)
    taken <= rst_n && req_valid && req_ready;

  always @(negedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (!req_valid || taken) begin
      req_valid <= 1'b0;
      if (delay_left > 0) begin
        delay_left--;
      end else if (requests.size() > 0 && requests[0].delay > 0) begin
        delay_left = requests[0].delay - 1;
        requests[0].delay = 0;
      end else if (requests.size() > 0) begin
        request_t item;
        int id;
        item = requests.pop_front();
        id = next_id;
        next_id = (next_id + 1) % IDS;
        while (pending_mask[id] != 0) begin
          id = next_id;
          next_id = (next_id + 1) % IDS;
        end
        req_addr <= item.addr;
        req_mask <= item.mask;
        req_size <= item.size;
        req_warp <= 6'(id >> 8);
        req_reg <= 8'(id);
        req_valid <= 1'b1;
      end
    end
  end

  task automatic send_request(int delay = 0);
    request_t item;
    for (int lane = 0; lane < 32; lane++)
      item.addr[40 * lane +: 40] = lane_address[lane];
    item.mask = lane_mask;
    item.size = lane_size;
    item.delay = delay;
    requests.push_back(item);
  endtask

  task automatic drain_requests();
    while (requests.size() > 0 || req_valid)
      @(posedge clk);
  endtask

  // lanes on one line, random offsets
  task automatic one_line(logic [32:0] line, logic [31:0] mask, logic [2:0] size);
    for (int lane = 0; lane < 32; lane++)
      lane_address[lane] = {line, 7'($urandom_range(127, 0))};
    lane_mask = mask;
    lane_size = size;
  endtask

  // lanes spread over a few lines of a pool
  logic [32:0] pool [$];

  task automatic pool_lines(int lines);
    for (int lane = 0; lane < 32; lane++)
      lane_address[lane] = {pool[$urandom_range(pool.size() - 1, 0)], 7'($urandom_range(127, 0))};
    if (lines == 1)
      for (int lane = 1; lane < 32; lane++)
        lane_address[lane][39:7] = lane_address[0][39:7];
    lane_mask = $urandom();
    if ($urandom_range(9, 0) == 0)
      lane_mask = '1;
    if ($urandom_range(19, 0) == 0)
      lane_mask = '0;
    lane_size = 3'($urandom_range(7, 0));
  endtask

  task automatic wait_idle(int limit);
    int waited;
    drain_requests();
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 1'b0;
      for (int id = 0; id < IDS; id++)
        if (pending_mask[id] != 0)
          busy = 1'b1;
      if (!busy)
        break;
      repeat (20) @(posedge clk);
      waited += 20;
    end
  endtask

  task automatic check_all_done(string phase);
    int left;
    left = 0;
    for (int id = 0; id < IDS; id++)
      if (pending_mask[id] != 0)
        left++;
    if (left != 0)
      fail($sformatf("%s: %0d requests not fully written back", phase, left));
    repeat (10) @(posedge clk);
    if (beats.size() == 0 && credits != 4)
      fail($sformatf("%s: the L2 holds %0d credits when idle", phase, credits));
    if (bogus_sent != dropped_counted)
      fail($sformatf("%s: %0d beats dropped, %0d bad beats sent", phase, dropped_counted, bogus_sent));
  endtask

  // AHB-Lite write of one register
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    @(negedge hclk);
    ahb_htrans <= 2'b00;
    ahb_hsel <= 1'b0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    requests.delete();
    delay_left = 0;
    repeat (10) @(negedge clk);
    for (int id = 0; id < IDS; id++)
      pending_mask[id] = '0;
    bogus_sent = 0;
    dropped_counted = 0;
    rst_n <= 1'b1;
  endtask

  // after a core reset: nothing moves during the tag clear, then four credits
  task automatic check_reset_quiet();
    int quiet;
    int first_ready;
    quiet = 0;
    credit_pulses = 0;
    while (!req_ready && quiet < 400) begin
      @(posedge clk);
      quiet++;
      if (miss_valid || wb_valid)
        fail("miss_valid or wb_valid during the tag clear");
      if (fill_credit && quiet < 128)
        fail("credit during the tag clear");
    end
    first_ready = quiet;
    if (first_ready < 128)
      fail($sformatf("req_ready high %0d cycles after reset release", first_ready));
    repeat (8) @(posedge clk);
    if (credit_pulses != 4)
      fail($sformatf("%0d credits after reset, expected 4", credit_pulses));
    $display("reset: req_ready after %0d cycles, %0d credits", first_ready, credit_pulses);
  endtask

  // tests
  task automatic test_latency();
    for (int slice = 0; slice < 4; slice++) begin
      logic [32:0] line;
      line = 33'(32'h1000 + slice * 3);
      for (int lane = 0; lane < 32; lane++)
        lane_address[lane] = {line, 2'(slice), 5'(4 * lane % 32)};
      lane_mask = 32'h0000_0001 << slice;
      lane_size = 3'd2;
      send_request();
      wait_idle(2000);
      repeat (20) @(posedge clk);
      send_request();
      wait_idle(200);
      repeat (2) @(posedge clk);
      $display("FIGURE hit_latency_slice%0d %0d", slice, last_latency);
      if (last_latency != 8)
        fail($sformatf("hit latency of slice %0d is %0d", slice, last_latency));
      repeat (10) @(posedge clk);
    end
  endtask

  task automatic test_stream();
    int start_cycle;
    int start_wb;
    int measured;
    int start_accepted;
    int window;
    for (int line = 0; line < 8; line++) begin
      one_line(33'(32'h2000 + line * 129), '1, 3'd2);
      send_request();
    end
    wait_idle(4000);
    repeat (20) @(posedge clk);

    // back to back, every warp on one line
    for (int count = 0; count < 200; count++) begin
      one_line(33'(32'h2000 + (count % 8) * 129), '1, 3'(count % 8));
      send_request();
    end
    @(posedge req_valid);
    start_cycle = cycle;
    start_accepted = accepted;
    repeat (20) @(posedge clk);
    start_wb = writebacks;
    repeat (160) @(posedge clk);
    measured = writebacks - start_wb;
    drain_requests();
    window = cycle - start_cycle;
    wait_idle(400);
    $display("stream: %0d warps accepted in %0d cycles, %0d writebacks in 160 cycles",
             accepted - start_accepted, window, measured);
    $display("FIGURE lines_per_cycle %0.3f", real'(measured) / 160.0);
    if (window > 202)
      fail($sformatf("200 coalesced warps took %0d cycles", window));
  endtask

  task automatic test_random(int requests, int lines, int sets, int lines_per_request);
    pool.delete();
    for (int index = 0; index < lines; index++)
      pool.push_back(33'({20'($urandom_range(4095, 0)) ^ 20'(index), 7'(index % sets + 40)}));
    for (int count = 0; count < requests; count++) begin
      pool_lines(lines_per_request);
      send_request($urandom_range(3, 0) == 0 ? $urandom_range(5, 1) : 0);
    end
    wait_idle(20000);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    for (int id = 0; id < IDS; id++)
      pending_mask[id] = '0;

    repeat (10) @(negedge clk);
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    check_reset_quiet();

    if (test == "latency" || test == "all") begin
      test_latency();
      check_all_done("latency");
    end

    if (test == "stream" || test == "all") begin
      test_stream();
      check_all_done("stream");
    end

    if (test == "random" || test == "all") begin
      miss_ready_percent = 60;
      bogus_percent = 3;
      test_random(600, 40, 64, 3);
      bogus_percent = 0;
      check_all_done("random");
      test_random(400, 24, 3, 2);
      check_all_done("random, three sets");
      miss_ready_percent = 100;
    end

    if (test == "setfull" || test == "all") begin
      latency_min = 2;
      latency_max = 6;
      test_random(300, 7, 1, 1);
      check_all_done("one set");
      latency_min = 6;
      latency_max = 40;
    end

    if (test == "full" || test == "all") begin
      latency_min = 150;
      latency_max = 200;
      test_random(300, 80, 80, 4);
      check_all_done("full CAM");
      latency_min = 6;
      latency_max = 40;
    end

    if (test == "invalidate" || test == "all") begin
      fork
        test_random(300, 30, 30, 2);
        begin
          repeat (200) @(posedge clk);
          ahb_write(12'h000, 32'h3);
        end
      join
      wait_idle(4000);
      check_all_done("invalidate");
      repeat (300) @(posedge clk);
      if (dut.invalidate_busy)
        fail("invalidate still busy");
    end

    if (test == "reset" || test == "all") begin
      pool.delete();
      for (int index = 0; index < 30; index++)
        pool.push_back(33'({20'($urandom_range(4095, 0)), 7'(index)}));
      for (int count = 0; count < 2000; count++) begin
        pool_lines(2);
        send_request($urandom_range(3, 0) == 0 ? $urandom_range(5, 1) : 0);
      end
      repeat (300) @(posedge clk);
      core_reset();
      check_reset_quiet();
      test_random(100, 30, 30, 2);
      check_all_done("after reset");
    end

    repeat (20) @(posedge clk);
    $display("requests %0d, writebacks %0d, lanes %0d, misses %0d", accepted, writebacks,
             lanes_written, misses_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
