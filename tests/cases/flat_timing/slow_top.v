// Top whose flop takes data from the late partition flop
module slow_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire part_q, b1, b2;

  slow_part u_part_0 (.clk(clk), .d(data_in), .q(part_q));
  BUFx2_ASAP7_75t_R data_buffer_1 (.A(part_q), .Y(b1));
  BUFx2_ASAP7_75t_R data_buffer_2 (.A(b1), .Y(b2));
  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(clk), .D(b2), .QN(data_out));
endmodule
