// Lane reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n,
  output logic reset_done_n
);

  logic clear_n;
  logic stage1_reg;
  logic stage2_reg;
  logic stage3_reg;

  // hold the stages out of reset while shifting
  assign clear_n = rst_n | scan_mode;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
      stage3_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
      stage3_reg <= stage2_reg;
    end
  end

  assign reset_n = stage2_reg;

  // third stage releases after the logic has seen one reset edge
  assign reset_done_n = stage3_reg;

endmodule
