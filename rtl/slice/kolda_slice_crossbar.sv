module kolda_slice_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          read_valid,
  input  logic [31:0]   mask,
  input  logic [159:0]  offset,
  input  logic [2:0]    size,
  input  logic [255:0]  sector,
  output logic          lane_valid,
  output logic [31:0]   lane_mask,
  output logic [2:0]    lane_size,
  output logic [63:0]   lane_byte,
  output logic [1023:0] lane_word
);

  logic                address_valid;
  logic [31:0]         address_mask;
  logic [159:0]        address_offset;
  logic [2:0]          address_size;
  logic                address_clk;
  logic                select_clk;
  logic [7:0][31:0]    sector_words;
  logic [31:0][31:0]   selected_word;
  logic [31:0][1:0]    selected_byte;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      address_valid <= read_valid;
      lane_valid <= address_valid;
    end
  end

  // lane fields beside the macro access
  kolda_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_mask <= mask;
    address_offset <= offset;
    address_size <= size;
  end

  // word select
  assign sector_words = sector;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign selected_word[lane] = sector_words[address_offset[5*lane+2 +: 3]];
    assign selected_byte[lane] = address_offset[5*lane +: 2];
  end

  kolda_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    lane_word <= selected_word;
    lane_byte <= selected_byte;
    lane_mask <= address_mask;
    lane_size <= address_size;
  end

endmodule
