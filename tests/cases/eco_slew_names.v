module eco_slew_names (in, out);
  input in;
  output [1:0] out;
  wire \g_command[1].cmd ;

  BUFx2_ASAP7_75t_R \g_command[1].u_drive[3]$_buf_  (.A(in), .Y(\g_command[1].cmd ));
  BUFx2_ASAP7_75t_R \g_command[1].u_load[0]  (.A(\g_command[1].cmd ), .Y(out[1]));
  kolda_slice u_slice3 (.cmd_set({6'b0, \g_command[1].cmd }), .rsp_data({1023'b0, out[0]}));
endmodule
