module kolda_coalescer #(
  parameter int HEAD_COPIES = 8
) (
  input  logic [HEAD_COPIES-1:0][2:0] head,
  input  logic [2:0][1279:0]          entry_addr,
  input  logic [2:0][31:0]            entry_mask,
  input  logic [2:0][5:0]             entry_warp,
  input  logic [2:0][7:0]             entry_reg,
  input  logic [2:0][2:0]             entry_size,
  output logic                        any_active,
  output logic [31:0]                 group_mask,
  output logic [31:0]                 remaining,
  output logic                        last,
  output logic [32:0]                 leader_line,
  output logic [223:0]                offset,
  output logic [5:0]                  warp,
  output logic [7:0]                  register,
  output logic [2:0]                  size
);

  localparam int LANES_PER_COPY = 32 / HEAD_COPIES;

  logic [31:0]       active;
  logic [31:0][32:0] lane_line;
  logic [31:0]       leader;
  logic [31:0]       below;
  logic [32:0]       all_one;
  logic [32:0]       any_one;

  // head entry, read through AND-OR muxes
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [2:0]  select;
    logic [39:0] address;

    assign select = head[lane / LANES_PER_COPY];
    assign address = ({40{select[0]}} & entry_addr[0][40*lane +: 40])
                   | ({40{select[1]}} & entry_addr[1][40*lane +: 40])
                   | ({40{select[2]}} & entry_addr[2][40*lane +: 40]);
    assign active[lane] = (select[0] & entry_mask[0][lane])
                        | (select[1] & entry_mask[1][lane])
                        | (select[2] & entry_mask[2][lane]);
    assign lane_line[lane] = address[39:7];
    assign offset[7*lane +: 7] = address[6:0];
  end

  assign warp = ({6{head[0][0]}} & entry_warp[0])
              | ({6{head[0][1]}} & entry_warp[1])
              | ({6{head[0][2]}} & entry_warp[2]);
  assign register = ({8{head[0][0]}} & entry_reg[0])
                  | ({8{head[0][1]}} & entry_reg[1])
                  | ({8{head[0][2]}} & entry_reg[2]);
  assign size = ({3{head[0][0]}} & entry_size[0])
              | ({3{head[0][1]}} & entry_size[1])
              | ({3{head[0][2]}} & entry_size[2]);

  // leader, the lowest active lane, as a one-hot vector; the prefix OR is
  // written out as a five-level tree so that no ripple chain is built
  always_comb begin
    below = active;
    for (int level = 0; level < 5; level++)
      below = below | (below << (1 << level));
  end

  assign leader = active & ~(below << 1);
  assign any_active = |active;

  always_comb begin
    leader_line = 33'd0;
    for (int lane = 0; lane < 32; lane++)
      leader_line = leader_line | ({33{leader[lane]}} & lane_line[lane]);
  end

  // lanes on the leader's line
  for (genvar lane = 0; lane < 32; lane++) begin : g_match
    assign group_mask[lane] = active[lane] & (lane_line[lane] == leader_line);
  end

  assign remaining = active & ~group_mask;

  // The request is done when every active lane is on one line, that is when
  // each address bit is the same in all of them. This needs no leader, so the
  // head pointer does not wait for the leader pick.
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
