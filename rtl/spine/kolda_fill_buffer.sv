module kolda_fill_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [4:0]   fill_id,
  input  logic [1:0]   fill_beat,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  input  logic         link_enable,
  output logic         check,
  output logic [4:0]   check_id,
  output logic [1:0]   check_beat,
  input  logic         check_accept,
  input  logic         grant_fill,
  output logic         fill_ready,
  output logic [4:0]   head_id,
  output logic [1:0]   head_beat,
  output logic [1:0]   head_index,
  input  logic         tc_fill,
  input  logic [1:0]   tc_index,
  output logic [255:0] tc_data,
  output logic         empty
);

  logic [3:0]         occupied;
  logic [3:0]         checked;
  logic [3:0]         accepted;
  logic [3:0][4:0]    beat_id;
  logic [3:0][1:0]    beat_sector;
  logic [3:0][255:0]  beat_data;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [1:0]         check_index;
  logic               head_drop;
  logic               pop;
  logic [1:0]         read_pointer_next;
  logic [3:0]         occupied_next;
  logic [3:0]         checked_next;
  logic [3:0]         accepted_next;
  logic [2:0]         owed;
  logic               send;
  logic [2:0]         owed_next;

  // The L2 sends a beat only against a credit, so the entry at the write
  // pointer is always free when a beat arrives.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = fill_valid & (write_pointer == 2'(index));

    kolda_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [4:0]   stored_id;
    logic [1:0]   stored_sector;
    logic [255:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_id <= fill_id;
      stored_sector <= fill_beat;
      stored_data <= fill_data;
    end

    assign beat_id[index] = stored_id;
    assign beat_sector[index] = stored_sector;
    assign beat_data[index] = stored_data;
  end

  // check in the cycle after arrival
  assign check_id = beat_id[check_index];
  assign check_beat = beat_sector[check_index];

  // oldest beat first, a dropped beat leaves without an issue slot
  assign head_drop = occupied[read_pointer] & checked[read_pointer] & ~accepted[read_pointer];
  assign pop = grant_fill | head_drop;
  assign head_id = beat_id[read_pointer];
  assign head_beat = beat_sector[read_pointer];
  assign head_index = read_pointer;
  assign tc_data = beat_data[tc_index];

  always_comb begin
    occupied_next = occupied;
    checked_next = checked;
    accepted_next = accepted;
    read_pointer_next = read_pointer;
    if (pop) begin
      occupied_next[read_pointer] = 1'b0;
      read_pointer_next = read_pointer + 2'd1;
    end
    if (check) begin
      checked_next[check_index] = 1'b1;
      accepted_next[check_index] = check_accept;
    end
    if (fill_valid) begin
      occupied_next[write_pointer] = 1'b1;
      checked_next[write_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= 4'd0;
      checked <= 4'd0;
      accepted <= 4'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      check <= 1'b0;
      check_index <= 2'd0;
      fill_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      occupied <= occupied_next;
      checked <= checked_next;
      accepted <= accepted_next;
      read_pointer <= read_pointer_next;
      check <= fill_valid;
      check_index <= write_pointer;
      if (fill_valid)
        write_pointer <= write_pointer + 2'd1;
      fill_ready <= occupied_next[read_pointer_next] & checked_next[read_pointer_next]
                  & accepted_next[read_pointer_next];
      empty <= ~|occupied_next;
    end
  end

  // credits, one a cycle, four owed after reset
  assign send = link_enable & (owed != 3'd0);
  assign owed_next = owed + 3'(head_drop) + 3'(tc_fill) - 3'(send);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      owed <= 3'd4;
      fill_credit <= 1'b0;
    end else begin
      owed <= owed_next;
      fill_credit <= send;
    end
  end

endmodule
