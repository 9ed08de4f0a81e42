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
  logic [15:0]           level1_any;
  logic [15:0][32:0]     level1_line;
  logic [7:0]            level2_any;
  logic [7:0][32:0]      level2_line;
  logic [3:0]            level3_any;
  logic [3:0][32:0]      level3_line;
  logic [1:0]            level4_any;
  logic [1:0][32:0]      level4_line;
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
  for (genvar node = 0; node < 16; node++) begin : g_level1
    assign level1_any[node] = active[2 * node] | active[2 * node + 1];
    assign level1_line[node] = active[2 * node] ? lane_line[2 * node] : lane_line[2 * node + 1];
  end

  for (genvar node = 0; node < 8; node++) begin : g_level2
    assign level2_any[node] = level1_any[2 * node] | level1_any[2 * node + 1];
    assign level2_line[node] = level1_any[2 * node] ? level1_line[2 * node] : level1_line[2 * node + 1];
  end

  for (genvar node = 0; node < 4; node++) begin : g_level3
    assign level3_any[node] = level2_any[2 * node] | level2_any[2 * node + 1];
    assign level3_line[node] = level2_any[2 * node] ? level2_line[2 * node] : level2_line[2 * node + 1];
  end

  for (genvar node = 0; node < 2; node++) begin : g_level4
    assign level4_any[node] = level3_any[2 * node] | level3_any[2 * node + 1];
    assign level4_line[node] = level3_any[2 * node] ? level3_line[2 * node] : level3_line[2 * node + 1];
  end

  assign any_active = level4_any[0] | level4_any[1];
  assign leader_line = level4_any[0] ? level4_line[0] : level4_line[1];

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
