// Reverse lane bus pass-through
module pass_through #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pt_in,
  output logic [WIDTH-1:0] pt_out
);

  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] stage2_reg;

  // east stage, then west stage
  always_ff @(posedge clk) begin
    stage1_reg <= pt_in;
    stage2_reg <= stage1_reg;
  end

  assign pt_out = stage2_reg;

endmodule
