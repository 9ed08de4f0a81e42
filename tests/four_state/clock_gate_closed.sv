module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  // an unknown enable gives no clock pulse
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
