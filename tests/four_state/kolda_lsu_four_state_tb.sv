`timescale 1ns/1ps

module kolda_lsu_four_state_tb;

  localparam int RESET_CYCLES = 10;
  localparam int FABRIC_RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          req_ready;
  logic          wb_valid;
  logic [1023:0] wb_data;
  logic [31:0]   wb_mask;
  logic [5:0]    wb_warp;
  logic [7:0]    wb_reg;
  logic          miss_valid;
  logic [32:0]   miss_addr;
  logic [4:0]    miss_id;
  logic          fill_credit;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [20:0]   scan_out;

  // every input but the clocks and resets idles at a fixed value
  kolda_lsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_addr      (1280'd0),
    .req_mask      (32'd0),
    .req_warp      (6'd0),
    .req_reg       (8'd0),
    .req_size      (3'd0),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .wb_warp       (wb_warp),
    .wb_reg        (wb_reg),
    .miss_valid    (miss_valid),
    .miss_ready    (1'b1),
    .miss_addr     (miss_addr),
    .miss_id       (miss_id),
    .fill_valid    (1'b0),
    .fill_id       (5'd0),
    .fill_beat     (2'd0),
    .fill_data     (256'd0),
    .fill_credit   (fill_credit),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // clocks at their functional periods
  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  initial hclk = 1'b0;
  always #1.25 hclk = ~hclk;

  int errors;
  int clk_cycle;
  int hclk_cycle;
  int ready_cycle;
  int credits;
  int unknown_miss_cycles;
  int unknown_hrdata_cycles;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s", message);
  endfunction

  // resets
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
  end

  // rst_n is released away from a clock edge, as an asynchronous reset may be
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;
  end

  // core domain outputs, sampled at the falling edge
  initial begin
    errors = 0;
    ready_cycle = -1;
    credits = 0;
    unknown_miss_cycles = 0;
    for (clk_cycle = 0; clk_cycle < RESET_CYCLES + CHECK_CYCLES; clk_cycle++) begin
      @(negedge clk);

      // the first edges of reset may still show power-up values
      if (clk_cycle < 3)
        continue;

      if ($isunknown(req_ready))
        fail($sformatf("req_ready unknown in clk cycle %0d", clk_cycle));
      if ($isunknown(wb_valid))
        fail($sformatf("wb_valid unknown in clk cycle %0d", clk_cycle));
      if ($isunknown(miss_valid))
        fail($sformatf("miss_valid unknown in clk cycle %0d", clk_cycle));
      if ($isunknown(fill_credit))
        fail($sformatf("fill_credit unknown in clk cycle %0d", clk_cycle));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %b unknown in clk cycle %0d", scan_out, clk_cycle));

      if (wb_valid !== 1'b1) begin
        if (wb_data !== '0)
          fail($sformatf("wb_data not zero while wb_valid is low in clk cycle %0d", clk_cycle));
        if (wb_mask !== '0)
          fail($sformatf("wb_mask %h not zero while wb_valid is low in clk cycle %0d", wb_mask, clk_cycle));
        if (wb_warp !== '0)
          fail($sformatf("wb_warp %h not zero while wb_valid is low in clk cycle %0d", wb_warp, clk_cycle));
        if (wb_reg !== '0)
          fail($sformatf("wb_reg %h not zero while wb_valid is low in clk cycle %0d", wb_reg, clk_cycle));
      end

      // no traffic is offered, so none may appear
      if (wb_valid === 1'b1)
        fail($sformatf("wb_valid high without a request in clk cycle %0d", clk_cycle));
      if (miss_valid === 1'b1)
        fail($sformatf("miss_valid high without a request in clk cycle %0d", clk_cycle));

      // miss_addr and miss_id have no specified value while miss_valid is low
      if ($isunknown({miss_addr, miss_id}))
        unknown_miss_cycles++;

      if (clk_cycle < RESET_CYCLES) begin
        if (req_ready === 1'b1)
          fail($sformatf("req_ready high in reset in clk cycle %0d", clk_cycle));
        if (fill_credit === 1'b1)
          fail($sformatf("fill_credit high in reset in clk cycle %0d", clk_cycle));
      end

      if (req_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = clk_cycle;
      if (fill_credit === 1'b1)
        credits++;
    end
  end

  // fabric domain outputs
  initial begin
    unknown_hrdata_cycles = 0;
    for (hclk_cycle = 0; ; hclk_cycle++) begin
      @(negedge hclk);
      if (hclk_cycle < 2)
        continue;
      if ($isunknown(ahb_hreadyout))
        fail($sformatf("ahb_hreadyout unknown in hclk cycle %0d", hclk_cycle));
      if ($isunknown(ahb_hresp))
        fail($sformatf("ahb_hresp unknown in hclk cycle %0d", hclk_cycle));
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout low with no transfer in hclk cycle %0d", hclk_cycle));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp high with no transfer in hclk cycle %0d", hclk_cycle));
      if ($isunknown(ahb_hrdata))
        unknown_hrdata_cycles++;
    end
  end

  // verdict
  initial begin
    #1;
    wait (clk_cycle == RESET_CYCLES + CHECK_CYCLES);

    // the window must reach past the tag clear
    if (ready_cycle < 0)
      fail($sformatf("req_ready never rose within %0d cycles of the release", CHECK_CYCLES));

    $display("clk cycles sampled %0d, hclk cycles sampled %0d", clk_cycle, hclk_cycle);
    $display("req_ready first high in clk cycle %0d, %0d cycles after the release", ready_cycle,
             ready_cycle - RESET_CYCLES);
    $display("fill credits returned %0d", credits);
    $display("cycles with miss_addr or miss_id unknown while miss_valid is low: %0d", unknown_miss_cycles);
    $display("hclk cycles with ahb_hrdata unknown and no transfer: %0d", unknown_hrdata_cycles);
    if (errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
