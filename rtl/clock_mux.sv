// Clock root multiplexer
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // Build the mux from kit cells. A synthesized mux can keep a consensus
  // term that leaves scan_clk timed as a clock with scan_mode at 0.
  INVx1_ASAP7_75t_L u_select_invert (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(func_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk)
  );

endmodule
