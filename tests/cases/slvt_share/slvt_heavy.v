// Netlist with two of three cells in SLVT
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2;

  NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L third (.A(n2), .Y(y));
endmodule
