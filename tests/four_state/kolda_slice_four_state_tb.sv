`timescale 1ns/1ps

module kolda_slice_four_state_tb;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;

  logic          clk;
  logic          rst_n;
  logic [3:0]    scan_out;
  logic [1023:0] rsp_data;

  kolda_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_write     (1'b0),
    .cmd_set       (7'd0),
    .cmd_way       (2'd0),
    .cmd_mask      (32'd0),
    .cmd_offset    (160'd0),
    .cmd_size      (3'd0),
    .cmd_fill_data (256'd0),
    .rsp_data      (rsp_data)
  );

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  int errors;
  int cycle;
  int unknown_bits;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s", message);
  endfunction

  // the slice's reset is synchronous, as the spine's registered copy is
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // no command ran, so every lane reads zero once the reset has been seen
  initial begin
    errors = 0;
    for (cycle = 0; cycle < RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(scan_out) && cycle >= 1)
        fail($sformatf("scan_out %b unknown in cycle %0d", scan_out, cycle));
      if (cycle < RESET_CYCLES)
        continue;
      if (rsp_data !== '0) begin
        unknown_bits = 0;
        for (int bit_index = 0; bit_index < 1024; bit_index++)
          if ($isunknown(rsp_data[bit_index]))
            unknown_bits++;
        fail($sformatf("rsp_data not zero in cycle %0d (%0d bits unknown)", cycle, unknown_bits));
      end
    end

    $display("cycles sampled %0d, %0d after the release", cycle, CHECK_CYCLES);
    if (errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
