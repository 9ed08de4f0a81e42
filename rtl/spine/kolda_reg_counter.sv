module kolda_reg_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= 32'd0;
    end else if (increment) begin
      count <= count + 32'd1;
    end
  end

endmodule
