`timescale 1ns/1ps

module kolda_slice_tb;

  localparam int CYCLES = 1200;

  logic          clk;
  logic          rst_n;
  logic          cmd_valid;
  logic          cmd_write;
  logic [6:0]    cmd_set;
  logic [1:0]    cmd_way;
  logic [31:0]   cmd_mask;
  logic [159:0]  cmd_offset;
  logic [2:0]    cmd_size;
  logic [255:0]  cmd_fill_data;
  logic [1023:0] rsp_data;
  logic [3:0]    scan_out;

  kolda_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_set       (cmd_set),
    .cmd_way       (cmd_way),
    .cmd_mask      (cmd_mask),
    .cmd_offset    (cmd_offset),
    .cmd_size      (cmd_size),
    .cmd_fill_data (cmd_fill_data),
    .rsp_data      (rsp_data)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference state
  logic [255:0]  sector_memory [128][4];
  bit            sector_filled [128][4];
  logic [1023:0] command_result [CYCLES];
  bit            command_read [CYCLES];
  bit            reset_low [CYCLES];
  int            errors;
  int            reads_checked;

  function automatic logic [255:0] random_sector();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [1023:0] expected_read(logic [255:0] sector, logic [31:0] mask,
                                                  logic [159:0] offset, logic [2:0] size);
    logic [1023:0] result;
    logic [4:0]    address;
    logic [31:0]   value;
    result = '0;
    for (int lane = 0; lane < 32; lane++) begin
      address = offset[5*lane +: 5];
      if (size[1:0] == 2'd0) begin
        value = {24'd0, sector[8*address +: 8]};
        if (size[2] && value[7])
          value[31:8] = '1;
      end else if (size[1:0] == 2'd1) begin
        value = {16'd0, sector[16*(address >> 1) +: 16]};
        if (size[2] && value[15])
          value[31:16] = '1;
      end else begin
        value = sector[32*(address >> 2) +: 32];
      end
      if (mask[lane])
        result[32*lane +: 32] = value;
    end
    return result;
  endfunction

  function automatic logic [159:0] lane_offsets(int pattern);
    logic [159:0] offset;
    logic [4:0]   common;
    common = 5'($urandom);
    for (int lane = 0; lane < 32; lane++) begin
      case (pattern)
        0: offset[5*lane +: 5] = 5'd0;
        1: offset[5*lane +: 5] = 5'(lane);
        2: offset[5*lane +: 5] = 5'(31 - lane);
        3: offset[5*lane +: 5] = common;
        4: offset[5*lane +: 5] = 5'(4 * lane + (lane >> 3));
        default: offset[5*lane +: 5] = 5'($urandom);
      endcase
    end
    return offset;
  endfunction

  function automatic logic [31:0] lane_mask(int pattern);
    case (pattern)
      0: return 32'hffff_ffff;
      1: return 32'h0000_0000;
      2: return 32'h5555_5555;
      3: return 32'h8000_0001;
      default: return $urandom;
    endcase
  endfunction

  // command drivers
  task automatic drive_idle();
    cmd_valid = 1'b0;
    cmd_write = 1'($urandom);
    cmd_set = 7'($urandom);
    cmd_way = 2'($urandom);
    cmd_mask = $urandom;
    cmd_offset = lane_offsets(5);
    cmd_size = 3'($urandom);
    cmd_fill_data = random_sector();
  endtask

  task automatic drive_fill(int set, int way);
    drive_idle();
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_set = 7'(set);
    cmd_way = 2'(way);
  endtask

  task automatic drive_read(int set, int way, int offset_pattern, int mask_pattern, int size);
    drive_idle();
    cmd_valid = 1'b1;
    cmd_write = 1'b0;
    cmd_set = 7'(set);
    cmd_way = 2'(way);
    cmd_mask = lane_mask(mask_pattern);
    cmd_offset = lane_offsets(offset_pattern);
    cmd_size = 3'(size);
  endtask

  task automatic pick_filled(output int set, output int way);
    do begin
      set = $urandom_range(127);
      way = $urandom_range(3);
    end while (!sector_filled[set][way]);
  endtask

  // A command is lost when a reset edge clears its valid bit in the input,
  // address or lane stage, and survives a reset at its output edge.
  function automatic logic [1023:0] expected_output(int cycle);
    int issue;
    issue = cycle - 4;
    if (issue < 0 || !command_read[issue])
      return '0;
    if (reset_low[issue] || reset_low[issue + 1] || reset_low[issue + 2])
      return '0;
    return command_result[issue];
  endfunction

  int set;
  int way;
  int combination;
  int pick;
  bit last_fill;
  int last_set;
  int last_way;

  initial begin
    errors = 0;
    reads_checked = 0;
    combination = 0;
    last_fill = 0;
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++)
        sector_filled[s][w] = 0;
    rst_n = 1'b0;
    drive_idle();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // check the output of this cycle
      if (cycle >= 2) begin
        if (rsp_data !== expected_output(cycle)) begin
          errors++;
          if (errors <= 5)
            $display("mismatch in cycle %0d: got %h expected %h", cycle, rsp_data, expected_output(cycle));
        end else if (expected_output(cycle) != '0) begin
          reads_checked++;
        end
      end

      // reset at start, and once in mid-traffic
      rst_n = !(cycle < 4 || (cycle >= 700 && cycle < 702));
      reset_low[cycle] = !rst_n;
      command_read[cycle] = 0;
      command_result[cycle] = '0;

      if (cycle < 6) begin
        drive_idle();
      end else if (cycle < 200) begin
        // fill every way of some sets, the first and last sets among them
        set = (cycle - 6) / 4;
        set = (set == 0) ? 0 : (set == 1) ? 127 : (set * 37) % 128;
        way = (cycle - 6) % 4;
        if ($urandom_range(9) == 0) begin
          drive_idle();
        end else begin
          drive_fill(set, way);
          if (rst_n) begin
            sector_memory[set][way] = cmd_fill_data;
            sector_filled[set][way] = 1;
          end
        end
      end else if (cycle < CYCLES - 8) begin
        pick = $urandom_range(19);
        if (last_fill && pick < 10) begin
          // read the line written in the cycle before
          set = last_set;
          way = last_way;
          pick = 10;
        end else begin
          pick_filled(set, way);
        end
        last_fill = 0;
        if (pick < 2) begin
          drive_idle();
        end else if (pick < 4) begin
          drive_fill(set, way);
          if (rst_n) begin
            sector_memory[set][way] = cmd_fill_data;
            last_fill = 1;
            last_set = set;
            last_way = way;
          end
        end else begin
          drive_read(set, way, combination % 6, (combination / 6) % 5, (combination / 30) % 8);
          combination++;
          command_read[cycle] = 1;
          command_result[cycle] = expected_read(sector_memory[set][way], cmd_mask, cmd_offset, cmd_size);
        end
      end else begin
        drive_idle();
      end
    end

    $display("reads checked %0d, read combinations %0d, errors %0d", reads_checked, combination, errors);
    if (errors == 0 && combination >= 240)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
