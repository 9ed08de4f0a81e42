// a slice netlist whose only cell has no Liberty view
module kolda_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out, cmd_valid, cmd_write, cmd_set, cmd_way,
    cmd_mask, cmd_offset, cmd_size, cmd_fill_data, rsp_data);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input cmd_valid;
 input cmd_write;
 input [6:0] cmd_set;
 input [1:0] cmd_way;
 input [31:0] cmd_mask;
 input [159:0] cmd_offset;
 input [2:0] cmd_size;
 input [255:0] cmd_fill_data;
 output [1023:0] rsp_data;

 NOT_A_CELL_ASAP7_75t_L unknown (.A(cmd_valid), .Y(rsp_data[0]));
endmodule
