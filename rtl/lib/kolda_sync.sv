module kolda_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      metastable <= 1'b0;
      q <= 1'b0;
    end else begin
      metastable <= d;
      q <= metastable;
    end
  end

endmodule
