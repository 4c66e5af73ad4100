// Core reset control that never asserts
module core_reset_ctrl (
  input  logic clk,
  input  logic core_rst_n,
  output logic logic_reset,
  output logic port_reset,
  output logic quad_reset_n
);

  assign logic_reset = 1'b0;
  assign port_reset = 1'b0;
  assign quad_reset_n = 1'b1;

endmodule
