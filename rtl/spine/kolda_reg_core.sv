module kolda_reg_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access,
  input  logic [3:0]  access_index,
  input  logic        access_write,
  input  logic [3:0]  access_data,
  output logic [31:0] read_value,
  input  logic        ev_request,
  input  logic        ev_line,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_merge,
  input  logic        ev_fill_beat,
  input  logic        ev_replay,
  input  logic        ev_dropped_beat,
  input  logic [4:0]  outstanding,
  input  logic        invalidate_busy,
  output logic        cfg_enable,
  output logic        cfg_invalidate,
  output logic        fill_error
);

  logic        write_config;
  logic        invalidate_pending;
  logic        clear_counters;
  logic [7:0]  events;
  logic [31:0] counts [8];
  logic [31:0] config_value;
  logic [2:0]  counter_select;
  logic        counter_read;
  logic [31:0] core_value;

  // the slave launches no write but to CONFIG
  assign write_config = access && access_write;

  // configuration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_enable         <= 1'b1;
      cfg_invalidate     <= 1'b0;
      invalidate_pending <= 1'b0;
      clear_counters     <= 1'b0;
    end else begin
      if (write_config) begin
        cfg_enable <= access_data[0];
      end
      cfg_invalidate <= write_config && access_data[1];
      clear_counters <= write_config && access_data[2];
      if (write_config && access_data[1]) begin
        invalidate_pending <= 1'b1;
      end else if (invalidate_busy) begin
        invalidate_pending <= 1'b0;
      end
    end
  end

  // a beat dropped in the cycle of the clear is kept
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_error <= 1'b0;
    end else if (events[7]) begin
      fill_error <= 1'b1;
    end else if (write_config && access_data[3]) begin
      fill_error <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      events <= 8'd0;
    end else begin
      events <= {ev_dropped_beat, ev_replay, ev_fill_beat, ev_merge, ev_miss, ev_hit, ev_line, ev_request};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_counter
    kolda_reg_counter u_counter (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (clear_counters),
      .increment (events[i]),
      .count     (counts[i])
    );
  end

  // read select
  assign config_value   = {30'd0, invalidate_pending || invalidate_busy, cfg_enable};
  assign counter_select = {access_index[3], access_index[1:0]};

  assign counter_read = access_index[3] || access_index[2];
  assign core_value = access_index[1] ? {27'd0, outstanding} : config_value;
  assign read_value   = counter_read ? counts[counter_select] : core_value;

endmodule
