// Partition register slice
module quad_registers (
  input  logic             clk,
  input  logic             reset,
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [5:0]       reg_addr,
  output logic [31:0]      reg_rdata,
  output logic             reg_ack,
  input  logic [3:0][15:0] sync_errors,
  input  logic [3:0][15:0] skp_errors,
  input  logic [3:0][15:0] lock_losses,
  input  logic [3:0][15:0] overflows,
  input  logic [3:0]       block_lock,
  input  logic [3:0]       lane_down,
  input  logic [3:0]       overflow_seen,
  output logic [3:0]       clear_sync_errors,
  output logic [3:0]       clear_skp_errors,
  output logic [3:0]       clear_lock_losses,
  output logic [3:0]       clear_overflows,
  output logic [3:0]       clear_overflow_seen
);

  localparam logic [3:0] LANE_STATUS = 4'd0;
  localparam logic [3:0] SYNC_ERRORS = 4'd1;
  localparam logic [3:0] SKP_ERRORS = 4'd2;
  localparam logic [3:0] LOCK_LOSSES = 4'd3;
  localparam logic [3:0] OVERFLOWS = 4'd4;

  logic        valid_reg;
  logic        write_reg;
  logic [5:0]  addr_reg;
  logic [1:0]  lane;
  logic [3:0]  register;
  logic        read;
  logic        write;
  logic [31:0] read_data;
  logic [31:0] rdata_reg;
  logic        ack_reg;

  // register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_reg <= reg_write;
    addr_reg <= reg_addr;
  end

  assign lane = addr_reg[5:4];
  assign register = addr_reg[3:0];
  assign read = valid_reg && !write_reg;
  assign write = valid_reg && write_reg;

  // select the read data
  always_comb begin
    case (register)
      LANE_STATUS: read_data = {29'd0, overflow_seen[lane], lane_down[lane], block_lock[lane]};
      SYNC_ERRORS: read_data = {16'd0, sync_errors[lane]};
      SKP_ERRORS: read_data = {16'd0, skp_errors[lane]};
      LOCK_LOSSES: read_data = {16'd0, lock_losses[lane]};
      OVERFLOWS: read_data = {16'd0, overflows[lane]};
      default: read_data = 32'd0;
    endcase
  end

  // decode the clears
  for (genvar i = 0; i < 4; i++) begin : g_clear
    assign clear_sync_errors[i] = write && (lane == 2'(i)) && (register == SYNC_ERRORS);
    assign clear_skp_errors[i] = write && (lane == 2'(i)) && (register == SKP_ERRORS);
    assign clear_lock_losses[i] = write && (lane == 2'(i)) && (register == LOCK_LOSSES);
    assign clear_overflows[i] = write && (lane == 2'(i)) && (register == OVERFLOWS);
    assign clear_overflow_seen[i] = read && (lane == 2'(i)) && (register == LANE_STATUS);
  end

  // answer every request after a fixed delay
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_reg <= 1'b0;
    end else begin
      ack_reg <= valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    rdata_reg <= read ? read_data : 32'd0;
  end

  assign reg_rdata = rdata_reg;
  assign reg_ack = ack_reg;

endmodule
