// Clock root multiplexer
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  // scan_mode is static in each mode
  assign clk = scan_mode ? scan_clk : func_clk;

endmodule
