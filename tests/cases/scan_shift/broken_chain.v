// Two scan chains, the second cut at its middle flop
module broken_chain (scan_clk, scan_en, scan_mode, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, b0, b1, b2, tie;

  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(scan_clk), .D(tie), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(scan_clk), .D(tie), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_L chain0_out (.A(a1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(scan_clk), .D(tie), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(scan_clk), .D(b0), .SE(scan_en), .SI(tie), .QN(b1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(scan_clk), .D(tie), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_L chain1_out (.A(b2), .Y(scan_out[1]));
  TIELOx1_ASAP7_75t_L tie_low (.L(tie));
endmodule
