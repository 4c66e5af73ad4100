// Two scan chains, the second through a block
module scan_enable_low (scan_clk, scan_en, scan_mode, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, tie;

  SDFHx1_ASAP7_75t_L \u_top.first_reg$_DFF_P_  (.CLK(scan_clk), .D(tie), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \u_top.second_reg$_DFF_P_  (.CLK(scan_clk), .D(tie), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_L chain0_out (.A(a1), .Y(scan_out[0]));
  scan_enable_low_block u_block (.core_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[1]),
    .scan_out(scan_out[1]));
  TIELOx1_ASAP7_75t_L tie_low (.L(tie));
endmodule
