// Core reset control
module core_reset_ctrl (
  input  logic clk,
  input  logic core_rst_n,
  output logic logic_reset,
  output logic port_reset,
  output logic quad_reset_n
);

  logic running;
  logic port_hold;

  // synchronize assertion and release
  sync_cell #(
    .WIDTH(1)
  ) u_sync_reset (
    .clk(clk),
    .d(core_rst_n),
    .q(running)
  );

  // logic and partitions one cycle after the request
  always_ff @(posedge clk) begin
    logic_reset <= !running;
    quad_reset_n <= running;
    port_hold <= logic_reset;
  end

  // Port handshake registers clear from the first edge after the request and
  // release one cycle after the logic, so no port transfer meets logic in reset.
  assign port_reset = !running || port_hold;

endmodule
