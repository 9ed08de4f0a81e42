module kolda_writeback (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              read,
  input  logic [31:0]       mask,
  input  logic [5:0]        warp,
  input  logic [7:0]        register,
  input  logic [3:0][1023:0] rsp_data,
  output logic              busy,
  output logic              wb_valid,
  output logic [1023:0]     wb_data,
  output logic [31:0]       wb_mask,
  output logic [5:0]        wb_warp,
  output logic [7:0]        wb_reg
);

  // group fields follow the command through SX, DA, WS, AL and WB
  localparam int STAGES = 5;

  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0][31:0]  stage_mask;
  logic [STAGES-1:0][5:0]   stage_warp;
  logic [STAGES-1:0][7:0]   stage_reg;
  logic                     arriving;
  logic                     load;
  logic                     wb_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], read};
  end

  always_ff @(posedge clk) begin
    stage_mask <= {stage_mask[STAGES-2:0], mask};
    stage_warp <= {stage_warp[STAGES-2:0], warp};
    stage_reg <= {stage_reg[STAGES-2:0], register};
  end

  assign arriving = stage_valid[STAGES-1];
  assign busy = (|stage_valid) | wb_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      wb_valid <= 1'b0;
    else
      wb_valid <= arriving;
  end

  // The register is loaded while a group arrives, once more to return to
  // zero, and during the tag clear, which follows every reset and flushes
  // the unknown contents left from before it.
  assign load = arriving | wb_valid;

  kolda_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_data <= rsp_data[0] | rsp_data[1] | rsp_data[2] | rsp_data[3];
    wb_mask <= {32{arriving}} & stage_mask[STAGES-1];
    wb_warp <= {6{arriving}} & stage_warp[STAGES-1];
    wb_reg <= {8{arriving}} & stage_reg[STAGES-1];
  end

endmodule
