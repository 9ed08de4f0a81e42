module kolda_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic metastable;
  logic synchronized;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      metastable <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      metastable <= 1'b1;
      synchronized <= metastable;
    end
  end

  // scan controls the reset directly in test mode
  assign reset_out_n = test_mode ? reset_in_n : synchronized;

endmodule
