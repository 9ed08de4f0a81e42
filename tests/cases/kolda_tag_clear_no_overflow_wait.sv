module kolda_tag_clear (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       invalidate,
  input  logic       cam_empty,
  input  logic       overflow_empty,
  input  logic       tc_busy,
  output logic       sweep_write,
  output logic [6:0] sweep_set,
  output logic       issue_hold,
  output logic       invalidate_pending,
  output logic       invalidate_busy,
  output logic       core_in_reset
);

  logic start;
  logic done;

  // Issue is already stopped for new groups, and nothing else can be granted
  // once the CAM and the overflow buffer are empty, so the clear owns the
  // tag write port from its first cycle.
  assign start = invalidate_pending & ~sweep_write & cam_empty & ~tc_busy;
  assign done = sweep_write & (sweep_set == 7'd127);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_write <= 1'b1;
      sweep_set <= 7'd0;
      invalidate_pending <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      if (start)
        sweep_write <= 1'b1;
      else if (done)
        sweep_write <= 1'b0;
      if (sweep_write)
        sweep_set <= sweep_set + 7'd1;
      if (invalidate)
        invalidate_pending <= 1'b1;
      else if (done)
        invalidate_pending <= 1'b0;
      if (done)
        core_in_reset <= 1'b0;
    end
  end

  assign issue_hold = sweep_write;
  assign invalidate_busy = invalidate_pending;

endmodule
