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

  // address, warp, register and size code of a request
  localparam int FIELDS = 1297;

  logic                   retire;
  logic                   head_valid;
  logic [1:0]             queued;
  logic                   read_pointer;
  logic                   write_pointer;
  logic                   head_load;
  logic                   from_queue;
  logic                   queue_push;
  logic                   queue_pop;
  logic [1:0]             queued_next;
  logic                   head_valid_next;
  logic [FIELDS-1:0]      incoming;
  logic [1:0][FIELDS-1:0] queue_fields;
  logic [1:0][31:0]       queue_mask;
  logic [2:0]             head_source;
  logic [FIELDS-1:0]      head_next;
  logic [FIELDS-1:0]      head_fields;

  assign accepted = req_valid & req_ready;
  assign retire = issue & last;

  // The oldest request sits in the head register and the younger ones in a
  // two-entry queue behind it. The head's source is chosen from registered
  // occupancy, so only its load enable waits for the end of the request.
  assign from_queue = queued != 2'd0;
  assign head_load = retire | (accepted & ~head_valid);
  assign queue_pop = retire & from_queue;
  assign queue_push = accepted & head_valid & ~(retire & ~from_queue);

  always_comb begin
    queued_next = queued;
    if (queue_push & ~queue_pop)
      queued_next = queued + 2'd1;
    else if (queue_pop & ~queue_push)
      queued_next = queued - 2'd1;
  end

  assign head_valid_next = (head_valid & ~retire) | from_queue | accepted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      queued <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      req_ready <= 1'b0;
      not_empty <= 1'b0;
      empty <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      queued <= queued_next;
      if (queue_pop)
        read_pointer <= ~read_pointer;
      if (queue_push)
        write_pointer <= ~write_pointer;
      req_ready <= accept_enable & (queued_next != 2'd2);
      not_empty <= head_valid_next;
      empty <= ~head_valid_next;
    end
  end

  // queue entries, loaded from the port only
  assign incoming = {req_size, req_reg, req_warp, req_addr};

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic              entry_clk;
    logic [FIELDS-1:0] fields;
    logic [31:0]       mask;

    // The entry at the write pointer is free, so it may load the port in a
    // cycle whose request goes straight to the head.
    kolda_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted & head_valid & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= incoming;
      mask <= req_mask;
    end

    assign queue_fields[entry] = fields;
    assign queue_mask[entry] = mask;
  end

  // Head register, one clock gate a lane. The source is an AND-OR of three
  // one-hot selects, which maps to one cell a bit.
  assign head_source = {from_queue & read_pointer, from_queue & ~read_pointer, ~from_queue};
  assign head_next = ({FIELDS{head_source[0]}} & incoming)
                   | ({FIELDS{head_source[1]}} & queue_fields[0])
                   | ({FIELDS{head_source[2]}} & queue_fields[1]);

  for (genvar group = 0; group < 33; group++) begin : g_head
    localparam int LOW = 40 * group;
    localparam int WIDTH = (group < 32) ? 40 : FIELDS - 1280;

    logic             group_clk;
    logic [WIDTH-1:0] value;

    kolda_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk)
      value <= head_next[LOW +: WIDTH];

    assign head_fields[LOW +: WIDTH] = value;
  end

  // remaining lane mask of the head, narrowed by each group issued
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      head_mask <= 32'd0;
    else if (head_load)
      head_mask <= ({32{head_source[0]}} & req_mask)
                 | ({32{head_source[1]}} & queue_mask[0])
                 | ({32{head_source[2]}} & queue_mask[1]);
    else if (issue)
      head_mask <= remaining;
  end

  assign head_addr = head_fields[1279:0];
  assign head_warp = head_fields[1285:1280];
  assign head_reg = head_fields[1293:1286];
  assign head_size = head_fields[1296:1294];

endmodule
