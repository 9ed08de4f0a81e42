module kolda_issue_arbiter #(
  parameter int MISS_LINES = 16
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         fill_ready,
  input  logic                         close_ready,
  input  logic                         retry_ready,
  input  logic                         held_ready,
  input  logic                         replay_ready,
  input  logic                         request_ready,
  input  logic                         new_blocked,
  input  logic                         issue_hold,
  output logic                         grant_fill,
  output logic                         grant_close,
  output logic                         grant_retry,
  output logic                         grant_held,
  output logic                         grant_replay,
  output logic                         grant_new,
  input  logic                         new_any,
  input  logic [31:0]                  new_mask,
  input  logic [32:0]                  new_line,
  input  logic [223:0]                 new_offset,
  input  logic [5:0]                   new_warp,
  input  logic [7:0]                   new_reg,
  input  logic [2:0]                   new_size,
  input  logic [31:0]                  held_mask,
  input  logic [32:0]                  held_line,
  input  logic [223:0]                 held_offset,
  input  logic [5:0]                   held_warp,
  input  logic [7:0]                   held_reg,
  input  logic [2:0]                   held_size,
  input  logic                         held_index,
  input  logic [31:0]                  replay_mask,
  input  logic [223:0]                 replay_offset,
  input  logic [5:0]                   replay_warp,
  input  logic [7:0]                   replay_reg,
  input  logic [2:0]                   replay_size,
  input  logic [4:0]                   replay_entry,
  input  logic                         replay_last,
  input  logic [4:0]                   fill_entry,
  input  logic [1:0]                   fill_beat,
  input  logic [1:0]                   fill_index,
  input  logic [4:0]                   close_entry,
  input  logic [4:0]                   retry_entry,
  input  logic [MISS_LINES-1:0][32:0]  entry_line,
  input  logic [MISS_LINES-1:0][1:0]   entry_way,
  output logic                         tag_read_enable,
  output logic [6:0]                   tag_read_set,
  output logic                         co_valid,
  output logic                         co_new,
  output logic                         co_held,
  output logic                         co_fill,
  output logic                         co_close,
  output logic                         co_retry,
  output logic                         co_replay,
  output logic [31:0]                  co_mask,
  output logic [223:0]                 co_offset,
  output logic [32:0]                  co_line,
  output logic [1:0]                   co_way,
  output logic [5:0]                   co_warp,
  output logic [7:0]                   co_reg,
  output logic [2:0]                   co_size,
  output logic [4:0]                   co_entry,
  output logic                         co_last,
  output logic [1:0]                   co_beat,
  output logic [1:0]                   co_fill_index,
  output logic                         co_held_index
);

  logic       second_class;
  logic [4:0] entry_pick;
  logic       entry_kind;
  logic [32:0] picked_line;
  logic [1:0]  picked_way;

  // Every grant comes from registered flags, so the arbiter adds no depth to
  // the coalescer's path.
  assign second_class = close_ready | retry_ready | held_ready;
  assign grant_fill = ~issue_hold & fill_ready;
  assign grant_close = ~issue_hold & ~fill_ready & close_ready;
  assign grant_retry = ~issue_hold & ~fill_ready & ~close_ready & retry_ready;
  assign grant_held = ~issue_hold & ~fill_ready & ~close_ready & ~retry_ready & held_ready;
  assign grant_replay = ~issue_hold & ~fill_ready & ~second_class & replay_ready;
  assign grant_new = ~issue_hold & ~fill_ready & ~second_class & ~replay_ready
                   & request_ready & ~new_blocked;

  // tag read at the end of CO
  assign tag_read_enable = (grant_new & new_any) | grant_held;
  assign tag_read_set = grant_held ? held_line[6:0] : new_line[6:0];

  // entry of an entry slot
  assign entry_kind = grant_fill | grant_close | grant_retry | grant_replay;

  always_comb begin
    entry_pick = replay_entry;
    if (grant_fill)
      entry_pick = fill_entry;
    else if (grant_close)
      entry_pick = close_entry;
    else if (grant_retry)
      entry_pick = retry_entry;
  end

  always_comb begin
    picked_line = '0;
    picked_way = '0;
    for (int entry = 0; entry < MISS_LINES; entry++) begin
      picked_line = picked_line | ({33{entry_pick == 5'(entry)}} & entry_line[entry]);
      picked_way = picked_way | ({2{entry_pick == 5'(entry)}} & entry_way[entry]);
    end
  end

  // slot kind
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      co_valid <= 1'b0;
      co_new <= 1'b0;
      co_held <= 1'b0;
      co_fill <= 1'b0;
      co_close <= 1'b0;
      co_retry <= 1'b0;
      co_replay <= 1'b0;
    end else begin
      co_valid <= (grant_new & new_any) | grant_held | entry_kind;
      co_new <= grant_new & new_any;
      co_held <= grant_held;
      co_fill <= grant_fill;
      co_close <= grant_close;
      co_retry <= grant_retry;
      co_replay <= grant_replay;
    end
  end

  // slot fields
  always_ff @(posedge clk) begin
    if (grant_held) begin
      co_mask <= held_mask;
      co_offset <= held_offset;
      co_warp <= held_warp;
      co_reg <= held_reg;
      co_size <= held_size;
    end else if (grant_replay) begin
      co_mask <= replay_mask;
      co_offset <= replay_offset;
      co_warp <= replay_warp;
      co_reg <= replay_reg;
      co_size <= replay_size;
    end else begin
      co_mask <= new_mask;
      co_offset <= new_offset;
      co_warp <= new_warp;
      co_reg <= new_reg;
      co_size <= new_size;
    end

    if (grant_held)
      co_line <= held_line;
    else if (entry_kind)
      co_line <= picked_line;
    else
      co_line <= new_line;

    co_way <= picked_way;
    co_entry <= entry_pick;
    co_last <= replay_last;
    co_beat <= fill_beat;
    co_fill_index <= fill_index;
    co_held_index <= held_index;
  end

endmodule
