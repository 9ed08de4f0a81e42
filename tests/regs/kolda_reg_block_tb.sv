`timescale 1ps/1ps

module kolda_reg_block_tb;

  localparam int HCLK_HALF_PS = 1250;
  localparam int TAG_CLEAR_CYCLES = 128;
  localparam int DRIVE_PS = 200;

  localparam logic [11:0] CONFIG      = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] OUTSTANDING = 12'h008;
  localparam logic [11:0] COUNTERS    = 12'h010;

  int clk_half_ps = 588;
  int phase_ps = 0;
  int errors = 0;
  int fewest_waits = 1000;
  int most_waits = 0;

  logic hclk = 1'b0;
  logic clk = 1'b0;

  // fabric side
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // core side
  logic        rst_n = 1'b0;
  logic [1:0]  reset_pipe;
  logic        reset_n;
  int          tag_clear;
  logic        core_in_reset;
  logic [7:0]  events = '0;
  logic [4:0]  outstanding = 5'd0;
  logic        idle = 1'b1;
  logic        invalidate_busy;
  logic        cfg_enable;
  logic        cfg_invalidate;
  int          invalidate_pulses = 0;
  int          busy_delay = 2;
  int          busy_length = 200;
  int          busy_count = 0;
  int          busy_start = 0;

  int unsigned expected [8];

  kolda_reg_block dut (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hready      (hreadyout),
    .ahb_hwdata      (hwdata),
    .ahb_hrdata      (hrdata),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (hresp),
    .clk             (clk),
    .reset_n         (reset_n),
    .core_in_reset   (core_in_reset),
    .scan_en         (1'b0),
    .ev_request      (events[0]),
    .ev_line         (events[1]),
    .ev_hit          (events[2]),
    .ev_miss         (events[3]),
    .ev_merge        (events[4]),
    .ev_fill_beat    (events[5]),
    .ev_replay       (events[6]),
    .ev_dropped_beat (events[7]),
    .outstanding     (outstanding),
    .idle            (idle),
    .invalidate_busy (invalidate_busy),
    .cfg_enable      (cfg_enable),
    .cfg_invalidate  (cfg_invalidate)
  );

  // clocks
  initial begin
    void'($value$plusargs("clk_half_ps=%d", clk_half_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps);
    forever #(clk_half_ps) clk = ~clk;
  end

  initial forever #(HCLK_HALF_PS) hclk = ~hclk;

  // core reset and tag clear, as the spine builds them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_pipe <= 2'b00;
    else reset_pipe <= {reset_pipe[0], 1'b1};
  end

  assign reset_n = reset_pipe[1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) tag_clear <= TAG_CLEAR_CYCLES;
    else if (tag_clear != 0) tag_clear <= tag_clear - 1;
  end

  assign core_in_reset = !reset_n || (tag_clear != 0);

  // invalidate as the spine answers it, after busy_delay cycles
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy_start <= 0;
      busy_count <= 0;
    end else begin
      if (cfg_invalidate) busy_start <= busy_delay;
      else if (busy_start > 1) busy_start <= busy_start - 1;
      else if (busy_start == 1) begin
        busy_start <= 0;
        busy_count <= busy_length;
      end
      if (busy_start != 1 && busy_count != 0) busy_count <= busy_count - 1;
    end
  end

  assign invalidate_busy = busy_count != 0;

  logic invalidate_last = 1'b0;
  always @(posedge clk) begin
    if (cfg_invalidate) invalidate_pulses++;
    if (cfg_invalidate && invalidate_last) fail("cfg_invalidate longer than one cycle");
    invalidate_last <= cfg_invalidate;
  end

  // response shape and reset behaviour
  logic hresetn_last = 1'b0;
  int hresetn_count = 0;
  logic error_first = 1'b0;
  always @(posedge hclk) begin
    if (!hresetn_last && (!hreadyout || hresp)) fail("slave not idle under hresetn");
    if (hresetn_last && error_first && !(hresp && hreadyout)) fail("ERROR response not two cycles");
    if (hresetn_last && hresp && hreadyout && !error_first) fail("ERROR response without its first cycle");
    error_first <= hresp && !hreadyout;
    hresetn_count <= hresetn ? (hresetn_count == 0 ? 0 : hresetn_count - 1) : 20;
    hresetn_last <= hresetn;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) fail($sformatf("%s read 0x%08x, expected 0x%08x", what, seen, wanted));
  endtask

  // single transfer, started on an idle bus
  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read, output logic error,
                          output int waits);
    #(DRIVE_PS);
    hsel    = 1'b1;
    haddr   = address;
    htrans  = 2'b10;
    hwrite  = write;
    hsize   = size;
    do @(posedge hclk); while (!hreadyout);
    #(DRIVE_PS);
    hsel    = 1'b0;
    htrans  = 2'b00;
    hwdata  = data;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer to 0x%03x does not complete", address));
        break;
      end
    end
    read  = hrdata;
    error = hresp;
    if (!error && address != STATUS && hresetn_count == 0) begin
      if (waits < fewest_waits) fewest_waits = waits;
      if (waits > most_waits) most_waits = waits;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read, output logic error);
    int waits;
    transfer(address, 1'b0, 3'd2, 32'd0, read, error, waits);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] read;
    int waits;
    transfer(address, 1'b1, 3'd2, data, read, error, waits);
  endtask

  task automatic check_read(input string what, input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] read;
    logic error;
    read_register(address, read, error);
    if (error) fail($sformatf("%s read gave ERROR", what));
    else expect_value(what, read, wanted);
  endtask

  task automatic check_write(input string what, input logic [11:0] address, input logic [31:0] data);
    logic error;
    write_register(address, data, error);
    if (error) fail($sformatf("%s write gave ERROR", what));
  endtask

  task automatic check_error(input string what, input logic [11:0] address, input logic write,
                             input logic [2:0] size);
    logic [31:0] read;
    logic error;
    int waits;
    transfer(address, write, size, 32'h0000_0006, read, error, waits);
    if (!error) fail($sformatf("%s gave OKAY, expected ERROR", what));
  endtask

  // events, counted into the model
  task automatic pulse_events(input logic [7:0] mask, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #(DRIVE_PS / 2);
      events  = mask;
      for (int i = 0; i < 8; i++) if (mask[i]) expected[i]++;
    end
    @(posedge clk);
    #(DRIVE_PS / 2);
    events  = '0;
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_model;
    for (int i = 0; i < 8; i++) expected[i] = 0;
  endtask

  task automatic check_counters(input string when);
    for (int i = 0; i < 8; i++) begin
      check_read($sformatf("counter %0d %s", i, when), COUNTERS + 12'(4 * i), expected[i]);
    end
  endtask

  task automatic wait_core_ready;
    while (core_in_reset) @(posedge clk);
  endtask

  task automatic core_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
    clear_model;
  endtask

  // pipelined sequence
  logic [11:0] sequence_address [16];
  logic [1:0]  sequence_trans [16];
  logic        sequence_write [16];
  logic [31:0] sequence_data [16];
  logic [31:0] sequence_read [16];
  logic        sequence_error [16];

  task automatic present(input int n);
    hsel    = 1'b1;
    haddr   = sequence_address[n];
    htrans  = sequence_trans[n];
    hwrite  = sequence_write[n];
    hsize   = 3'd2;
  endtask

  task automatic run_sequence(input int count);
    int presented = 0;
    int in_data = -1;
    int next = 1;
    int cycles = 0;
    #(DRIVE_PS);
    present(0);
    forever begin
      @(posedge hclk);
      cycles++;
      if (cycles > 2000) begin
        fail("sequence does not complete");
        break;
      end
      if (!hreadyout) begin
        if (in_data < 0) fail("wait state without a transfer");
        continue;
      end
      if (in_data >= 0) begin
        sequence_read[in_data]  = hrdata;
        sequence_error[in_data] = hresp;
      end else if (hresp) begin
        fail("ERROR without a transfer");
      end
      in_data = (presented >= 0 && sequence_trans[presented][1]) ? presented : -1;
      #(DRIVE_PS);
      if (in_data >= 0) hwdata  = sequence_data[in_data];
      if (next < count) begin
        present(next);
        presented = next;
        next++;
      end else begin
        hsel    = 1'b0;
        htrans  = 2'b00;
        presented = -1;
      end
      if (in_data < 0 && presented < 0) break;
    end
  endtask

  task automatic add(input int n, input logic [11:0] address, input logic [1:0] trans, input logic write,
                     input logic [31:0] data);
    sequence_address[n] = address;
    sequence_trans[n]   = trans;
    sequence_write[n]   = write;
    sequence_data[n]    = data;
  endtask

  // register map
  task automatic test_registers;
    logic [31:0] read;
    logic error;
    int waits;
    int pulses;

    check_read("CONFIG after reset", CONFIG, 32'h1);
    transfer(STATUS, 1'b0, 3'd2, 32'd0, read, error, waits);
    expect_value("STATUS idle", read, 32'h1);
    if (error || waits != 0) fail("STATUS read not a zero-wait OKAY");

    check_write("CONFIG", CONFIG, 32'hffff_fff0);
    check_read("CONFIG enable clear", CONFIG, 32'h0);
    if (cfg_enable !== 1'b0) fail("cfg_enable not cleared");
    check_write("CONFIG", CONFIG, 32'h1);
    check_read("CONFIG enable set", CONFIG, 32'h1);
    if (cfg_enable !== 1'b1) fail("cfg_enable not set");

    outstanding = 5'h13;
    check_read("OUTSTANDING", OUTSTANDING, 32'h13);
    outstanding = 5'h0a;
    check_read("OUTSTANDING", OUTSTANDING, 32'h0a);

    for (int i = 0; i < 8; i++) pulse_events(8'(1 << i), 3 + 7 * i);
    pulse_events(8'hff, 5);
    pulse_events(8'h55, 2);
    check_counters("after events");

    // invalidate, answered at once and answered late
    pulses = invalidate_pulses;
    check_write("CONFIG invalidate", CONFIG, 32'h3);
    check_read("CONFIG invalidate running", CONFIG, 32'h3);
    if (invalidate_pulses != pulses + 1) fail("no cfg_invalidate pulse");
    while (invalidate_busy) @(posedge clk);
    check_read("CONFIG invalidate ended", CONFIG, 32'h1);
    busy_delay = 60;
    check_write("CONFIG invalidate", CONFIG, 32'h3);
    if (invalidate_busy) fail("invalidate model answered early");
    check_read("CONFIG invalidate pending", CONFIG, 32'h3);
    while (!invalidate_busy) @(posedge clk);
    while (invalidate_busy) @(posedge clk);
    repeat (2) @(posedge clk);
    check_read("CONFIG invalidate ended", CONFIG, 32'h1);
    busy_delay = 2;
    if (invalidate_pulses != pulses + 2) fail("cfg_invalidate pulse count");

    // clear counters
    check_write("CONFIG clear counters", CONFIG, 32'h5);
    clear_model;
    check_counters("after clear");
    check_read("CONFIG after clear", CONFIG, 32'h1);

    // fill error
    pulse_events(8'h80, 1);
    repeat (4) @(posedge hclk);
    check_read("STATUS fill error", STATUS, 32'h3);
    check_write("CONFIG clear fill error", CONFIG, 32'h9);
    repeat (4) @(posedge hclk);
    check_read("STATUS fill error cleared", STATUS, 32'h1);
    check_read("DROPPED_BEATS kept", COUNTERS + 12'h1c, expected[7]);

    // idle
    idle = 1'b0;
    repeat (4) @(posedge hclk);
    check_read("STATUS busy", STATUS, 32'h0);
    idle = 1'b1;
    repeat (4) @(posedge hclk);

    // pipelined, with IDLE and BUSY beside the transfers
    add(0, CONFIG, 2'b10, 1'b1, 32'h0);
    add(1, CONFIG, 2'b10, 1'b0, 32'h0);
    add(2, STATUS, 2'b10, 1'b0, 32'h0);
    add(3, CONFIG, 2'b00, 1'b1, 32'h0);
    add(4, COUNTERS, 2'b10, 1'b0, 32'h0);
    add(5, 12'h00c, 2'b10, 1'b0, 32'h0);
    add(6, OUTSTANDING, 2'b11, 1'b0, 32'h0);
    add(7, STATUS, 2'b10, 1'b1, 32'h0);
    add(8, CONFIG, 2'b01, 1'b1, 32'h0);
    add(9, CONFIG, 2'b10, 1'b1, 32'h1);
    add(10, STATUS, 2'b10, 1'b0, 32'h0);
    add(11, CONFIG, 2'b10, 1'b0, 32'h0);
    run_sequence(12);
    if (sequence_error[0] || sequence_error[1] || sequence_error[2] || sequence_error[4] ||
        sequence_error[6] || sequence_error[9] || sequence_error[10] || sequence_error[11])
      fail("pipelined sequence gave ERROR");
    if (!sequence_error[5] || !sequence_error[7]) fail("pipelined sequence missed an ERROR");
    expect_value("pipelined CONFIG", sequence_read[1], 32'h0);
    expect_value("pipelined STATUS", sequence_read[2], 32'h1);
    expect_value("pipelined REQUESTS", sequence_read[4], expected[0]);
    expect_value("pipelined OUTSTANDING", sequence_read[6], 32'h0a);
    expect_value("pipelined STATUS", sequence_read[10], 32'h1);
    expect_value("pipelined CONFIG", sequence_read[11], 32'h1);
  endtask

  // every ERROR case of the map
  task automatic test_errors;
    logic [31:0] read;
    logic error;
    int waits;

    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      check_error("read of CONFIG, not a word", CONFIG, 1'b0, 3'(size));
      check_error("write of CONFIG, not a word", CONFIG, 1'b1, 3'(size));
      check_error("read of STATUS, not a word", STATUS, 1'b0, 3'(size));
    end
    for (int i = 1; i < 4; i++) begin
      check_error("misaligned read", CONFIG + 12'(i), 1'b0, 3'd2);
      check_error("misaligned write", CONFIG + 12'(i), 1'b1, 3'd2);
      check_error("misaligned STATUS read", STATUS + 12'(i), 1'b0, 3'd2);
    end
    check_error("unmapped 0x00c", 12'h00c, 1'b0, 3'd2);
    check_error("unmapped 0x030", 12'h030, 1'b0, 3'd2);
    check_error("unmapped 0x03c", 12'h03c, 1'b1, 3'd2);
    check_error("unmapped 0x040", 12'h040, 1'b0, 3'd2);
    check_error("unmapped 0x100", 12'h100, 1'b0, 3'd2);
    check_error("unmapped 0x404", 12'h404, 1'b0, 3'd2);
    check_error("unmapped 0xffc", 12'hffc, 1'b1, 3'd2);
    check_error("write of STATUS", STATUS, 1'b1, 3'd2);
    check_error("write of OUTSTANDING", OUTSTANDING, 1'b1, 3'd2);
    for (int i = 0; i < 8; i++) check_error("write of a counter", COUNTERS + 12'(4 * i), 1'b1, 3'd2);

    transfer(12'h00c, 1'b0, 3'd2, 32'd0, read, error, waits);
    if (waits != 1) fail("ERROR response not two cycles long");
    check_read("CONFIG after rejected writes", CONFIG, 32'h1);
    check_counters("after rejected writes");

    // core in reset, then in its tag clear
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    check_error("CONFIG read in core reset", CONFIG, 1'b0, 3'd2);
    check_error("CONFIG write in core reset", CONFIG, 1'b1, 3'd2);
    check_error("REQUESTS read in core reset", COUNTERS, 1'b0, 3'd2);
    check_error("OUTSTANDING read in core reset", OUTSTANDING, 1'b0, 3'd2);
    check_read("STATUS in core reset", STATUS, 32'h5);
    rst_n = 1'b1;
    clear_model;
    while (reset_n !== 1'b1) @(posedge clk);
    repeat (30) @(posedge clk);
    if (!core_in_reset) fail("tag clear model ended early");
    check_error("CONFIG write in tag clear", CONFIG, 1'b1, 3'd2);
    check_error("CONFIG read in tag clear", CONFIG, 1'b0, 3'd2);
    check_read("STATUS in tag clear", STATUS, 32'h5);
    if (!core_in_reset) fail("tag clear model ended early");
    if (cfg_enable !== 1'b1) fail("write in tag clear reached CONFIG");

    // access in the first hclk cycle after the tag clear
    wait_core_ready;
    @(posedge hclk);
    check_read("CONFIG first after tag clear", CONFIG, 32'h1);
    check_counters("after core reset");
    check_read("STATUS after core reset", STATUS, 32'h1);
  endtask

  // core reset at many points of a transfer
  task automatic test_core_reset;
    logic [31:0] read;
    logic error;
    int waits;
    int okay = 0;
    int refused = 0;
    int offset;

    check_write("CONFIG clear counters", CONFIG, 32'h5);
    clear_model;
    for (int step = 0; step < 48; step++) begin
      pulse_events(8'h01, 5 + step);
      offset = 300 + step * 700 + int'($urandom_range(0, 400));
      fork
        begin
          #(offset);
          core_reset(2000 + int'($urandom_range(0, 3000)));
        end
      join_none
      transfer(COUNTERS, 1'b0, 3'd2, 32'd0, read, error, waits);
      if (error) begin
        refused++;
      end else begin
        okay++;
        expect_value($sformatf("REQUESTS under core reset at %0d ps", offset), read, 32'(5 + step));
      end
      wait fork;
      wait_core_ready;
      @(posedge hclk);
      check_read("CONFIG first after core reset", CONFIG, 32'h1);

      offset = 300 + step * 700 + int'($urandom_range(0, 400));
      fork
        begin
          #(offset);
          core_reset(2000);
        end
      join_none
      transfer(CONFIG, 1'b1, 3'd2, 32'h0, read, error, waits);
      if (error) refused++;
      else okay++;
      wait fork;
      wait_core_ready;
      @(posedge hclk);
      check_read("CONFIG reset value after core reset", CONFIG, 32'h1);
      check_read("REQUESTS after core reset", COUNTERS, 32'h0);
    end
    $display("core reset sweep: %0d OKAY, %0d ERROR", okay, refused);
    if (okay == 0 || refused == 0) fail("core reset sweep did not reach both outcomes");
  endtask

  // fabric reset at many points of a configuration write
  task automatic test_fabric_reset;
    logic [31:0] read;
    logic [31:0] value;
    logic error;
    int performed = 0;
    int dropped = 0;
    int pulses;
    logic old_enable;
    logic new_enable;
    logic invalidate;

    for (int step = 0; step < 96; step++) begin
      old_enable = step[0];
      new_enable = !old_enable;
      invalidate = (step / 24) % 2 == 1;
      check_write("CONFIG set up", CONFIG, {31'd0, old_enable});
      if (expected[0] == 0) pulse_events(8'h01, 9);
      pulses = invalidate_pulses;
      value = {29'd0, 1'b1, invalidate, new_enable};
      repeat ($urandom_range(0, 3)) @(posedge hclk);
      #(DRIVE_PS);
      hsel    = 1'b1;
      haddr   = CONFIG;
      htrans  = 2'b10;
      hwrite  = 1'b1;
      hsize   = 3'd2;
      @(posedge hclk);
      #(DRIVE_PS);
      hsel    = 1'b0;
      htrans  = 2'b00;
      hwdata  = value;
      repeat ((step / 2) % 12) @(posedge hclk);
      #(DRIVE_PS);
      hresetn = 1'b0;
      hwdata  = 32'h0;
      repeat (1 + step / 48) @(posedge hclk);
      #(DRIVE_PS);
      hresetn = 1'b1;

      // the first transfer after the release is served
      outstanding = 5'(step);
      check_read("OUTSTANDING first after hresetn", OUTSTANDING, {27'd0, 5'(step)});
      repeat (20) @(posedge clk);

      read_register(CONFIG, read, error);
      if (error) fail("CONFIG read after hresetn gave ERROR");
      if (read[0] == new_enable) begin
        performed++;
        clear_model;
        if (invalidate_pulses != pulses + int'(invalidate)) fail("written invalidate not performed once");
      end else begin
        dropped++;
        if (invalidate_pulses != pulses) fail("invalidate of a dropped write performed");
      end
      if (read[0] != new_enable && read[0] != old_enable) fail("CONFIG is neither value");
      check_counters($sformatf("after hresetn at step %0d", step));
      while (invalidate_busy) @(posedge clk);
    end
    $display("fabric reset sweep: %0d performed, %0d dropped", performed, dropped);
    if (performed == 0 || dropped == 0) fail("fabric reset sweep did not reach both outcomes");
  endtask

  // fabric reset during a read, then a read of another register at once
  task automatic test_fabric_reset_read;
    for (int step = 0; step < 16; step++) begin
      if (expected[1] == 0) pulse_events(8'h02, 11);
      @(posedge hclk);
      #(DRIVE_PS);
      hsel    = 1'b1;
      haddr   = COUNTERS + 12'h4;
      htrans  = 2'b10;
      hwrite  = 1'b0;
      hsize   = 3'd2;
      @(posedge hclk);
      #(DRIVE_PS);
      hsel    = 1'b0;
      htrans  = 2'b00;
      repeat (step) @(posedge hclk);
      #(DRIVE_PS);
      hresetn = 1'b0;
      @(posedge hclk);
      #(DRIVE_PS);
      hresetn = 1'b1;
      outstanding = 5'(step + 7);
      check_read("OUTSTANDING first after hresetn in a read", OUTSTANDING, {27'd0, 5'(step + 7)});
      check_read("LINES after hresetn in a read", COUNTERS + 12'h4, expected[1]);
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_model;

    // both resets, then the first transfer after each release
    repeat (4) @(posedge hclk);
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #(DRIVE_PS);
    hresetn = 1'b1;
    check_error("CONFIG read in tag clear after power-up", CONFIG, 1'b0, 3'd2);
    wait_core_ready;
    @(posedge hclk);
    check_read("CONFIG first after power-up", CONFIG, 32'h1);

    test_registers;
    test_errors;
    test_fabric_reset;
    test_fabric_reset_read;
    test_core_reset;

    $display("core-domain OKAY wait states: %0d to %0d", fewest_waits, most_waits);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
