module kolda_request_buffer #(
  parameter int HEAD_COPIES = 8
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               accept_enable,
  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [1279:0]                      req_addr,
  input  logic [31:0]                        req_mask,
  input  logic [5:0]                         req_warp,
  input  logic [7:0]                         req_reg,
  input  logic [2:0]                         req_size,
  input  logic                               issue,
  input  logic [31:0]                        remaining,
  input  logic                               last,
  output logic                               accepted,
  output logic                               not_empty,
  output logic                               empty,
  output logic [HEAD_COPIES-1:0][2:0]        head,
  output logic [2:0][1279:0]                 entry_addr,
  output logic [2:0][31:0]                   entry_mask,
  output logic [2:0][5:0]                    entry_warp,
  output logic [2:0][7:0]                    entry_reg,
  output logic [2:0][2:0]                    entry_size
);

  logic [2:0] tail;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic       retire;
  logic [2:0] entry_clk;

  assign accepted = req_valid & req_ready;
  assign retire = issue & last;

  // occupancy and ready
  always_comb begin
    occupancy_next = occupancy;
    if (accepted & ~retire)
      occupancy_next = occupancy + 2'd1;
    else if (retire & ~accepted)
      occupancy_next = occupancy - 2'd1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupancy <= 2'd0;
      req_ready <= 1'b0;
      not_empty <= 1'b0;
      empty <= 1'b1;
      tail <= 3'b001;
    end else begin
      occupancy <= occupancy_next;
      req_ready <= accept_enable & (occupancy_next != 2'd3);
      not_empty <= occupancy_next != 2'd0;
      empty <= occupancy_next == 2'd0;
      if (accepted)
        tail <= {tail[1:0], tail[2]};
    end
  end

  // The head pointer is kept in several identical copies, each driving the
  // read muxes of a few lanes, to cut the fan-out on the coalescer's path.
  for (genvar copy = 0; copy < HEAD_COPIES; copy++) begin : g_head
    (* keep *) logic [2:0] head_copy;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        head_copy <= 3'b001;
      else if (retire)
        head_copy <= {head_copy[1:0], head_copy[2]};
    end

    assign head[copy] = head_copy;
  end

  // entries
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic load;

    assign load = accepted & tail[entry];

    kolda_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [1279:0] stored_addr;
    logic [5:0]    stored_warp;
    logic [7:0]    stored_reg;
    logic [2:0]    stored_size;

    always_ff @(posedge entry_clk[entry]) begin
      stored_addr <= req_addr;
      stored_warp <= req_warp;
      stored_reg <= req_reg;
      stored_size <= req_size;
    end

    assign entry_addr[entry] = stored_addr;
    assign entry_warp[entry] = stored_warp;
    assign entry_reg[entry] = stored_reg;
    assign entry_size[entry] = stored_size;

    // remaining mask, narrowed by each group issued from the head
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        entry_mask[entry] <= 32'd0;
      else if (load)
        entry_mask[entry] <= req_mask;
      else if (issue & head[0][entry])
        entry_mask[entry] <= remaining;
    end
  end

endmodule
