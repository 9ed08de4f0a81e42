module kolda_request_buffer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          accept_enable,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1279:0] req_addr,
  input  logic [31:0]   req_mask,
  input  logic [5:0]    req_warp,
  input  logic [7:0]    req_reg,
  input  logic [2:0]    req_size,
  input  logic          issue,
  input  logic [31:0]   remaining,
  input  logic          last,
  output logic          accepted,
  output logic          not_empty,
  output logic          empty,
  output logic [1279:0] head_addr,
  output logic [31:0]   head_mask,
  output logic [5:0]    head_warp,
  output logic [7:0]    head_reg,
  output logic [2:0]    head_size
);

  // address, warp, register and size code of an entry
  localparam int FIELDS = 1297;

  logic [2:0]              occupied;
  logic [2:0]              occupied_next;
  logic                    retire;
  logic [2:0]              load;
  logic [FIELDS-1:0]       incoming;
  logic [2:0][FIELDS-1:0]  stored;
  logic [2:0][FIELDS-1:0]  stored_next;
  logic [2:0][31:0]        mask;

  assign accepted = req_valid & req_ready;
  assign retire = issue & last;

  // Entry 0 is always the oldest request. Occupancy is a thermometer code,
  // so every entry's source is chosen from registered state and only the
  // load enables wait for the end of the request in CO.
  always_comb begin
    occupied_next = occupied;
    if (accepted & ~retire)
      occupied_next = {occupied[1:0], 1'b1};
    else if (retire & ~accepted)
      occupied_next = {1'b0, occupied[2:1]};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= 3'd0;
      req_ready <= 1'b0;
      not_empty <= 1'b0;
      empty <= 1'b1;
    end else begin
      occupied <= occupied_next;
      req_ready <= accept_enable & ~occupied_next[2];
      not_empty <= occupied_next[0];
      empty <= ~occupied_next[0];
    end
  end

  // An entry that is emptied by the shift may load the incoming request
  // although none is accepted, because its contents are then unused.
  assign load[0] = retire | (accepted & ~occupied[0]);
  assign load[1] = retire | (accepted & occupied[0] & ~occupied[1]);
  assign load[2] = accepted & occupied[1];

  assign incoming = {req_size, req_reg, req_warp, req_addr};
  assign stored_next[0] = occupied[1] ? stored[1] : incoming;
  assign stored_next[1] = occupied[2] ? stored[2] : incoming;
  assign stored_next[2] = incoming;

  // entry fields, one clock gate a lane
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    for (genvar group = 0; group < 33; group++) begin : g_group
      localparam int LOW = 40 * group;
      localparam int WIDTH = (group < 32) ? 40 : FIELDS - 1280;

      logic             group_clk;
      logic [WIDTH-1:0] value;

      kolda_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[entry]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk)
        value <= stored_next[entry][LOW +: WIDTH];

      assign stored[entry][LOW +: WIDTH] = value;
    end
  end

  // remaining lane masks, narrowed by each group issued from entry 0
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mask <= '0;
    end else begin
      if (load[0])
        mask[0] <= occupied[1] ? mask[1] : req_mask;
      else if (issue)
        mask[0] <= remaining;
      if (load[1])
        mask[1] <= occupied[2] ? mask[2] : req_mask;
      if (load[2])
        mask[2] <= req_mask;
    end
  end

  assign head_addr = stored[0][1279:0];
  assign head_warp = stored[0][1285:1280];
  assign head_reg = stored[0][1293:1286];
  assign head_size = stored[0][1296:1294];
  assign head_mask = mask[0];

endmodule
