module kolda_reg_status (
  input  logic       hclk,
  input  logic       idle,
  input  logic       fill_error,
  input  logic       core_in_reset,
  output logic [2:0] status
);

  // the synchronizers keep running through hresetn, so STATUS is current in the first transfer after it
  kolda_sync u_idle_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (idle),
    .q       (status[0])
  );

  kolda_sync u_fill_error_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (fill_error),
    .q       (status[1])
  );

  kolda_sync u_core_in_reset_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (core_in_reset),
    .q       (status[2])
  );

endmodule
