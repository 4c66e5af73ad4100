// Lane input register
module rx_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_sync,
  input  logic        rx_valid,
  input  logic        seed_select,
  output logic [31:0] data,
  output logic [1:0]  sync,
  output logic        valid,
  output logic        seed_select_q
);

  logic [31:0] data_reg;
  logic [1:0]  sync_reg;
  logic        valid_reg;
  logic        seed_select_reg;

  // capture the PHY word
  always_ff @(posedge clk) begin
    data_reg <= rx_data;
    sync_reg <= rx_sync;
    seed_select_reg <= seed_select;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= rx_valid;
    end
  end

  assign data = data_reg;
  assign sync = sync_reg;
  assign valid = valid_reg;
  assign seed_select_q = seed_select_reg;

endmodule
