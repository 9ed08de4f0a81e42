module kolda_overflow_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         push,
  input  logic [31:0]  mask,
  input  logic [223:0] offset,
  input  logic [32:0]  line,
  input  logic [5:0]   warp,
  input  logic [7:0]   register,
  input  logic [2:0]   size,
  input  logic         retried,
  input  logic         retry_failed,
  input  logic         retry_index,
  input  logic         entry_free,
  input  logic         slot_free,
  input  logic         grant_held,
  output logic         held_ready,
  output logic         held_index,
  output logic [31:0]  held_mask,
  output logic [223:0] held_offset,
  output logic [32:0]  held_line,
  output logic [5:0]   held_warp,
  output logic [7:0]   held_reg,
  output logic [2:0]   held_size,
  output logic         not_empty,
  output logic         empty
);

  logic [1:0]          valid;
  logic [1:0]          in_flight;
  logic                older;
  logic [1:0]          eligible;
  logic                push_index;
  logic [1:0]          valid_next;
  logic [1:0][31:0]    store_mask;
  logic [1:0][223:0]   store_offset;
  logic [1:0][32:0]    store_line;
  logic [1:0][5:0]     store_warp;
  logic [1:0][7:0]     store_reg;
  logic [1:0][2:0]     store_size;

  // a held group retries only when a CAM entry and a slot are both free
  for (genvar index = 0; index < 2; index++) begin : g_eligible
    assign eligible[index] = valid[index] & ~in_flight[index] & slot_free & entry_free;
  end

  assign held_ready = |eligible;
  assign held_index = (&eligible) ? older : eligible[1];
  assign push_index = valid[0];

  assign held_mask = store_mask[held_index];
  assign held_offset = store_offset[held_index];
  assign held_line = store_line[held_index];
  assign held_warp = store_warp[held_index];
  assign held_reg = store_reg[held_index];
  assign held_size = store_size[held_index];

  always_comb begin
    valid_next = valid;
    if (retried & ~retry_failed)
      valid_next[retry_index] = 1'b0;
    if (push)
      valid_next[push_index] = 1'b1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 2'd0;
      in_flight <= 2'd0;
      older <= 1'b0;
      not_empty <= 1'b0;
      empty <= 1'b1;
    end else begin
      valid <= valid_next;
      not_empty <= |valid_next;
      empty <= ~|valid_next;
      if (grant_held)
        in_flight[held_index] <= 1'b1;
      if (retried)
        in_flight[retry_index] <= 1'b0;
      if (push)
        in_flight[push_index] <= 1'b0;

      // a group that fails its retry goes behind the other
      if (push)
        older <= valid_next[~push_index] ? ~push_index : push_index;
      else if (retried)
        older <= ~retry_index;
    end
  end

  // The free entry takes every new group in TC, pushed or not, so the
  // clock gates do not wait for the tag compare. Two new groups at most are
  // in flight when the first is pushed, so the entry at push_index is free.
  for (genvar index = 0; index < 2; index++) begin : g_store
    logic store_clk;

    kolda_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (push_index == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [31:0]  stored_mask;
    logic [223:0] stored_offset;
    logic [32:0]  stored_line;
    logic [5:0]   stored_warp;
    logic [7:0]   stored_reg;
    logic [2:0]   stored_size;

    always_ff @(posedge store_clk) begin
      stored_mask <= mask;
      stored_offset <= offset;
      stored_line <= line;
      stored_warp <= warp;
      stored_reg <= register;
      stored_size <= size;
    end

    assign store_mask[index] = stored_mask;
    assign store_offset[index] = stored_offset;
    assign store_line[index] = stored_line;
    assign store_warp[index] = stored_warp;
    assign store_reg[index] = stored_reg;
    assign store_size[index] = stored_size;
  end

endmodule
