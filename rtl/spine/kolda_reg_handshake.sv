module kolda_reg_handshake (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        launch,
  input  logic [3:0]  launch_index,
  input  logic        launch_write,
  input  logic [3:0]  launch_data,
  input  logic        complete,
  output logic        free,
  output logic        acknowledged,
  output logic        refused,
  output logic        core_held,
  output logic [31:0] read_data,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_in_reset,
  output logic        access,
  output logic [3:0]  access_index,
  output logic        access_write,
  output logic [3:0]  access_data,
  input  logic [31:0] read_value
);

  // hresetn can cut a request after one hclk cycle, and the core can still act on it, with its
  // acknowledge seen here up to 5 hclk cycles later. After hresetn no request is launched before
  // the acknowledge has been seen low for 8 cycles in a row, so a stale low is never trusted.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  logic        request;
  logic [3:0]  payload_index;
  logic        payload_write;
  logic [3:0]  payload_data;
  logic [3:0]  settle;
  logic        request_sync;
  logic        request_seen;
  logic        request_rise;
  logic        acknowledge;
  logic        core_running;
  logic        running_seen;

  // fabric side
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // payload has no reset, so neither reset can change it under a transfer
  always_ff @(posedge hclk) begin
    if (launch) begin
      payload_index <= launch_index;
      payload_write <= launch_write;
      payload_data  <= launch_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 4'd0) begin
      settle <= acknowledged ? SETTLE_CYCLES : settle - 4'd1;
    end
  end

  assign free = (settle == 4'd0) && !acknowledged;

  kolda_sync u_acknowledge_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledged)
  );

  kolda_sync u_running_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (core_running),
    .q       (running_seen)
  );

  assign core_held = !running_seen;

  // core side
  kolda_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_sync)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request_rise) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign request_rise = request_sync && !request_seen;
  assign access       = request_rise && !core_in_reset;

  // read data and verdict have no reset, so an acknowledge that has crossed still returns them
  always_ff @(posedge clk) begin
    if (request_rise) begin
      read_data <= read_value;
      refused   <= core_in_reset;
    end
  end

  assign access_index = payload_index;
  assign access_write = payload_write;
  assign access_data  = payload_data;

endmodule
