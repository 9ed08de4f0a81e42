module kolda_replay_engine #(
  parameter int MISS_LINES = 16
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [MISS_LINES-1:0]       candidates,
  input  logic [MISS_LINES-1:0][5:0]  head_slot,
  input  logic [MISS_LINES-1:0][5:0]  tail_slot,
  output logic                        start,
  output logic [4:0]                  start_entry,
  output logic                        read_request,
  output logic [5:0]                  read_slot,
  input  logic                        read_done,
  input  logic                        ram_write,
  input  logic [255:0]                ram_read_data,
  output logic [5:0]                  link_read_slot,
  input  logic [5:0]                  link_read,
  output logic [5:0]                  field_read_slot,
  input  logic [5:0]                  field_warp,
  input  logic [7:0]                  field_reg,
  input  logic [2:0]                  field_size,
  input  logic                        grant_replay,
  output logic                        replay_ready,
  output logic                        busy,
  output logic [31:0]                 replay_mask,
  output logic [223:0]                replay_offset,
  output logic [5:0]                  replay_warp,
  output logic [7:0]                  replay_reg,
  output logic [2:0]                  replay_size,
  output logic [4:0]                  replay_entry,
  output logic [5:0]                  replay_slot,
  output logic                        replay_last
);

  logic                  walking;
  logic [4:0]            entry;
  logic [5:0]            slot;
  logic                  slot_last;
  logic [MISS_LINES-1:0] below;
  logic [MISS_LINES-1:0] pick;
  logic [4:0]            pick_entry;
  logic [5:0]            pick_head;
  logic                  advance;
  logic                  reread;
  logic                  data_valid;
  logic                  data_lost;
  logic [5:0]            data_slot;
  logic [4:0]            data_entry;
  logic                  data_last;
  logic                  full;
  logic                  capture;
  logic                  full_next;
  logic                  full_clk;

  // next closed entry to replay, lowest index first
  always_comb begin
    below = candidates;
    for (int level = 0; level < $clog2(MISS_LINES); level++)
      below = below | (below << (1 << level));
  end

  assign pick = candidates & ~(below << 1);

  always_comb begin
    pick_entry = 5'd0;
    pick_head = 6'd0;
    for (int index = 0; index < MISS_LINES; index++) begin
      pick_entry = pick_entry | ({5{pick[index]}} & 5'(index));
      pick_head = pick_head | ({6{pick[index]}} & head_slot[index]);
    end
  end

  assign slot_last = slot == tail_slot[entry];

  // The macro's read data is the first of two buffers. It holds while the
  // macro is idle, and a group write before it is moved on loses it, so the
  // same slot is then read again.
  assign capture = data_valid & (~full | grant_replay);
  assign read_request = (data_lost | walking) & (~data_valid | capture);
  assign read_slot = data_lost ? data_slot : slot;
  assign advance = read_done & ~data_lost;
  assign reread = read_done & data_lost;
  assign start = |candidates & (~walking | (advance & slot_last));
  assign start_entry = pick_entry;
  assign link_read_slot = slot;
  assign field_read_slot = data_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walking <= 1'b0;
      data_valid <= 1'b0;
      data_lost <= 1'b0;
      full <= 1'b0;
      replay_ready <= 1'b0;
    end else begin
      if (start)
        walking <= 1'b1;
      else if (advance & slot_last)
        walking <= 1'b0;
      data_valid <= read_done | (data_valid & ~capture & ~ram_write);
      data_lost <= (data_valid & ~capture & ram_write) | (data_lost & ~reread);
      full <= full_next;
      replay_ready <= full_next;
    end
  end

  assign full_next = capture | (full & ~grant_replay);
  assign busy = walking | data_valid | data_lost | full;

  always_ff @(posedge clk) begin
    if (start) begin
      entry <= pick_entry;
      slot <= pick_head;
    end else if (advance) begin
      slot <= link_read;
    end
    if (advance) begin
      data_slot <= slot;
      data_entry <= entry;
      data_last <= slot_last;
    end
  end

  // prefetched group
  kolda_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge full_clk) begin
    replay_mask <= ram_read_data[31:0];
    replay_offset <= ram_read_data[255:32];
    replay_warp <= field_warp;
    replay_reg <= field_reg;
    replay_size <= field_size;
    replay_entry <= data_entry;
    replay_slot <= data_slot;
    replay_last <= data_last;
  end

endmodule
