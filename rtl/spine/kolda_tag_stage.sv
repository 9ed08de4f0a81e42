module kolda_tag_stage (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             co_new,
  input  logic             co_held,
  input  logic             co_retry,
  input  logic             co_close,
  input  logic [32:0]      co_line,
  input  logic [1:0]       co_way,
  input  logic [1:0][63:0] tag_read_data,
  input  logic [3:0]       held_ways,
  input  logic             alloc_way,
  input  logic             sweep_write,
  input  logic [6:0]       sweep_set,
  output logic             hit,
  output logic [1:0]       hit_way,
  output logic             victim_valid,
  output logic [1:0]       victim_way,
  output logic [1:0]       tag_write_enable,
  output logic [6:0]       tag_write_set,
  output logic [63:0]      tag_write_mask,
  output logic [63:0]      tag_write_data
);

  logic [6:0]        set;
  logic [25:0]       tag;
  logic              previous_hit;
  logic [3:0]        way_hit;
  logic              group;
  logic [2:0]        plru [128];
  logic [2:0]        plru_bits;
  logic [2:0]        plru_next;
  logic              touch;
  logic [1:0]        touch_way;
  logic              left_open;
  logic              right_open;
  logic              go_right;
  logic              write_one;
  logic [1:0]        write_way;
  logic [27:0]       write_entry;
  logic              previous_valid;
  logic [6:0]        previous_set;
  logic [3:0]        previous_ways;
  logic [27:0]       previous_entry;

  assign set = co_line[6:0];
  assign tag = co_line[32:7];
  assign group = co_new | co_held;

  // Ways of the set, each {tag, valid, pending}, with the last write forwarded
  // because the macro returns the old word for a read at the edge of a write.
  // The forwarded word is compared on its own and selected after the compare,
  // so the macro data passes no multiplexer.
  assign previous_hit = previous_entry[1] & ~previous_entry[0] & (previous_entry[27:2] == tag);

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [27:0] stored;
    logic        forwarded;
    logic        stored_hit;

    assign stored = tag_read_data[way / 2][32 * (way % 2) +: 28];
    assign forwarded = previous_valid & previous_ways[way] & (previous_set == set);
    assign stored_hit = stored[1] & ~stored[0] & (stored[27:2] == tag);
    assign way_hit[way] = forwarded ? previous_hit : stored_hit;
  end

  assign hit = group & (|way_hit);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // victim among the ways that no live entry holds
  assign plru_bits = plru[set];
  assign left_open = ~(held_ways[0] & held_ways[1]);
  assign right_open = ~(held_ways[2] & held_ways[3]);
  assign victim_valid = left_open | right_open;
  assign go_right = right_open & (plru_bits[0] | ~left_open);

  always_comb begin
    if (go_right)
      victim_way = {1'b1, (plru_bits[2] & ~held_ways[3]) | held_ways[2]};
    else
      victim_way = {1'b0, (plru_bits[1] & ~held_ways[1]) | held_ways[0]};
  end

  // pseudo-LRU, pointed away from the way last used
  assign touch = hit | alloc_way | co_retry;

  always_comb begin
    if (co_retry)
      touch_way = co_way;
    else if (alloc_way)
      touch_way = victim_way;
    else
      touch_way = hit_way;
  end

  always_comb begin
    plru_next = plru_bits;
    if (touch) begin
      plru_next[0] = ~touch_way[1];
      if (touch_way[1])
        plru_next[2] = ~touch_way[0];
      else
        plru_next[1] = ~touch_way[0];
    end
  end

  // The set is rewritten by every slot that may touch it, so the lookup
  // drives three data bits rather than the enables of all sets.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < 128; index++)
        plru[index] <= 3'd0;
    end else if (group | co_retry) begin
      plru[set] <= plru_next;
    end
  end

  // tag write port
  assign write_one = alloc_way | co_retry | co_close;
  assign write_way = co_retry | co_close ? co_way : victim_way;
  assign write_entry = {tag, co_close, ~co_close};

  // Mask and data depend only on the way, so that the late outcome of the
  // lookup drives just the two write enables. The halves are written with
  // constant selects because Yosys turns a variable part-select into a
  // negative-offset select that Verilator reads as offset zero.
  always_comb begin
    tag_write_set = sweep_write ? sweep_set : set;
    tag_write_mask = '0;
    tag_write_data = '0;
    if (sweep_write) begin
      tag_write_mask = {4'd0, 28'hfffffff, 4'd0, 28'hfffffff};
    end else if (write_way[0]) begin
      tag_write_mask[59:32] = 28'hfffffff;
      tag_write_data[59:32] = write_entry;
    end else begin
      tag_write_mask[27:0] = 28'hfffffff;
      tag_write_data[27:0] = write_entry;
    end
  end

  assign tag_write_enable[0] = sweep_write | (write_one & ~write_way[1]);
  assign tag_write_enable[1] = sweep_write | (write_one & write_way[1]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      previous_set <= 7'd0;
      previous_ways <= 4'd0;
      previous_entry <= 28'd0;
    end else begin
      previous_valid <= sweep_write | write_one;
      previous_set <= tag_write_set;
      previous_ways <= sweep_write ? 4'hf : 4'(1) << write_way;
      previous_entry <= sweep_write ? 28'd0 : write_entry;
    end
  end

endmodule
