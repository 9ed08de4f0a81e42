module kolda_coalescer (
  input  logic [1279:0] head_addr,
  input  logic [31:0]   head_mask,
  input  logic [5:0]    head_warp,
  input  logic [7:0]    head_reg,
  input  logic [2:0]    head_size,
  output logic          any_active,
  output logic [31:0]   group_mask,
  output logic [31:0]   remaining,
  output logic          last,
  output logic [32:0]   leader_line,
  output logic [223:0]  offset,
  output logic [5:0]    warp,
  output logic [7:0]    register,
  output logic [2:0]    size
);

  logic [31:0]           active;
  logic [31:0][32:0]     lane_line;
  logic [5:0][31:0]      node_any;
  logic [5:0][31:0][32:0] node_line;
  logic [32:0]           all_one;
  logic [32:0]           any_one;

  assign active = head_mask;
  assign warp = head_warp;
  assign register = head_reg;
  assign size = head_size;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign lane_line[lane] = head_addr[40 * lane + 7 +: 33];
    assign offset[7 * lane +: 7] = head_addr[40 * lane +: 7];
  end

  // The leader's line comes from a tree of two-way selects in which the
  // lower half wins when it holds an active lane. Each select is an OR of
  // mask bits that settles before the lines reach it, so the leader needs
  // no one-hot vector and no wide AND-OR.
  always_comb begin
    node_any = '0;
    node_line = '0;
    node_any[0] = active;
    node_line[0] = lane_line;
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        node_any[level][node] = node_any[level - 1][2 * node] | node_any[level - 1][2 * node + 1];
        node_line[level][node] = node_any[level - 1][2 * node] ? node_line[level - 1][2 * node]
                                                               : node_line[level - 1][2 * node + 1];
      end
    end
  end

  assign leader_line = node_line[5][0];
  assign any_active = node_any[5][0];

  // lanes on the leader's line
  for (genvar lane = 0; lane < 32; lane++) begin : g_match
    assign group_mask[lane] = active[lane] & (lane_line[lane] == leader_line);
  end

  assign remaining = active & ~group_mask;

  // The request is done when every active lane is on one line, that is when
  // each address bit is the same in all of them. This needs no leader, so
  // the buffer's load enables do not wait for the compare.
  for (genvar bit_index = 0; bit_index < 33; bit_index++) begin : g_same
    logic [31:0] column;

    for (genvar lane = 0; lane < 32; lane++) begin : g_column
      assign column[lane] = lane_line[lane][bit_index];
    end

    assign all_one[bit_index] = &(column | ~active);
    assign any_one[bit_index] = |(column & active);
  end

  assign last = ~any_active | (&(all_one ~^ any_one));

endmodule
