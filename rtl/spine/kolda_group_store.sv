module kolda_group_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         group,
  input  logic         take,
  input  logic         link,
  input  logic [5:0]   link_slot,
  input  logic [31:0]  mask,
  input  logic [223:0] offset,
  input  logic [5:0]   warp,
  input  logic [7:0]   register,
  input  logic [2:0]   size,
  output logic         slot_free,
  output logic [5:0]   slot_index,
  output logic         free_flag,
  input  logic         retire,
  input  logic [5:0]   retire_slot,
  input  logic         read_request,
  input  logic [5:0]   read_slot,
  output logic         read_done,
  input  logic [5:0]   link_read_slot,
  output logic [5:0]   link_read,
  input  logic [5:0]   field_read_slot,
  output logic [5:0]   field_warp,
  output logic [7:0]   field_reg,
  output logic [2:0]   field_size,
  output logic         ram_enable,
  output logic         ram_write_enable,
  output logic [5:0]   ram_address,
  output logic [255:0] ram_write_data
);

  logic [63:0]      free;
  logic [63:0]      pick;
  logic [63:0]      released;
  logic [63:0]      free_next;
  logic [63:0]      kept_free;
  logic [63:0]      taken_free;
  logic [63:0]      kept_pick;
  logic [63:0]      taken_pick;
  logic             free_after_take;
  logic [63:0][5:0] slot_link;
  logic [63:0][5:0] slot_warp;
  logic [63:0][7:0] slot_reg;
  logic [63:0][2:0] slot_size;

  // lowest set bit, through a prefix OR tree
  function automatic logic [63:0] lowest(logic [63:0] slots);
    logic [63:0] below;
    below = slots;
    for (int level = 0; level < 6; level++)
      below = below | (below << (1 << level));
    return slots & ~(below << 1);
  endfunction

  assign slot_free = |free;

  always_comb begin
    slot_index = 6'd0;
    for (int slot = 0; slot < 64; slot++)
      slot_index = slot_index | ({6{pick[slot]}} & 6'(slot));
  end

  // The lowest free slot is kept in a register. The next one is found for
  // both outcomes of the lookup from registered state and the replay's
  // release, and take selects one, so the pick is never behind the compare.
  assign released = {64{retire}} & (64'd1 << retire_slot);
  assign kept_free = free | released;
  assign taken_free = (free & ~pick) | released;
  assign kept_pick = lowest(kept_free);
  assign taken_pick = lowest(taken_free);
  assign free_next = take ? taken_free : kept_free;
  assign free_after_take = |(free & ~pick);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      free <= '1;
      pick <= 64'd1;
      free_flag <= 1'b1;
    end else begin
      free <= free_next;
      pick <= take ? taken_pick : kept_pick;
      free_flag <= retire | (take ? free_after_take : slot_free);
    end
  end

  // The group macro port belongs to the group in TC, which may write it.
  // Only the enables wait for the lookup's outcome.
  assign read_done = read_request & ~group;
  assign ram_enable = take | read_done;
  assign ram_write_enable = take;
  assign ram_address = group ? slot_index : read_slot;
  assign ram_write_data = {offset, mask};

  // Fields and links of the slots. The free slot takes the fields of every
  // group in TC, and the tail slot of a matching entry its link, so these
  // enables do not wait for the tag compare. Neither write is seen unless
  // the group is linked.
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic field_clk;
    logic link_clk;

    kolda_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (group & pick[slot]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    kolda_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link & (link_slot == 6'(slot))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    logic [5:0] stored_warp;
    logic [7:0] stored_reg;
    logic [2:0] stored_size;
    logic [5:0] stored_link;

    always_ff @(posedge field_clk) begin
      stored_warp <= warp;
      stored_reg <= register;
      stored_size <= size;
    end

    always_ff @(posedge link_clk)
      stored_link <= slot_index;

    assign slot_warp[slot] = stored_warp;
    assign slot_reg[slot] = stored_reg;
    assign slot_size[slot] = stored_size;
    assign slot_link[slot] = stored_link;
  end

  assign link_read = slot_link[link_read_slot];
  assign field_warp = slot_warp[field_read_slot];
  assign field_reg = slot_reg[field_read_slot];
  assign field_size = slot_size[field_read_slot];

endmodule
