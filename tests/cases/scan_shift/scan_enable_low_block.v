// Block without scan_clk, one flop with its scan enable inverted
module scan_enable_low_block (core_clk, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  wire b0, b1, scan_en_n, tie;

  // D and SI of the second flop share a net, so that the chain still shifts
  // and only the SE check sees the fault
  SDFHx1_ASAP7_75t_L \u_lane.first_reg$_DFF_P_  (.CLK(core_clk), .D(tie), .SE(scan_en), .SI(scan_in), .QN(b0));
  INVx1_ASAP7_75t_L scan_en_invert (.A(scan_en), .Y(scan_en_n));
  SDFHx1_ASAP7_75t_L \u_lane.second_reg$_DFF_P_  (.CLK(core_clk), .D(b0), .SE(scan_en_n), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_L chain_out (.A(b1), .Y(scan_out));
  TIELOx1_ASAP7_75t_L tie_low (.L(tie));
endmodule
