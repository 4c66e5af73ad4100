// Partition whose flop is clocked late
module slow_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1, c2, c3, c4, c5, c6, c7, c8;
  wire spare;

  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(c7), .Y(c8));
  DFFHQNx1_ASAP7_75t_R part_flop (.CLK(c8), .D(d), .QN(q));

  // A tie with no load has no wire and no parasitics
  TIELOx1_ASAP7_75t_R spare_tie (.L(spare));
endmodule
