// Top status and counter registers
module top_registers
  import retimer_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,
  output logic             access_ack,
  input  logic             locked,
  input  logic             tx_enable,
  input  logic [LANES-1:0] lane_down,
  input  logic             lock_drop,
  input  logic             skp_add,
  input  logic             skp_remove,
  input  logic [LANES-1:0] tx_ready,
  input  logic [LANES-1:0] underrun
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5401;
  localparam int COUNTERS = 5;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LINK_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h07;

  logic [LANES-1:0]                ready_sample;
  logic [COUNTERS-1:0]             events;
  logic [COUNTERS-1:0][15:0]       counters;
  logic [LANES-1:0]                down_status;
  logic                            lock_status;
  logic                            enable_status;
  logic [31:0]                     scratch;
  logic [31:0]                     read_value;

  // register the events and the status
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_sample <= '0;
      events <= '0;
      down_status <= '0;
      lock_status <= 1'b0;
      enable_status <= 1'b0;
    end else begin
      ready_sample <= tx_ready;
      events[0] <= lock_drop;
      events[1] <= skp_add;
      events[2] <= skp_remove;
      events[3] <= (|ready_sample) && !(&ready_sample);
      events[4] <= |underrun;
      down_status <= lane_down;
      lock_status <= locked;
      enable_status <= tx_enable;
    end
  end

  // clear on write, then count, saturating
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      logic [15:0] base;
      base = (access_valid && access_write && (access_address == ADDRESS_FIRST_COUNTER + 8'(index))) ? 16'd0 : counters[index];
      if (reset) begin
        counters[index] <= '0;
      end else if (events[index] && (base != 16'hFFFF)) begin
        counters[index] <= base + 16'd1;
      end else begin
        counters[index] <= base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (access_valid && access_write && (access_address == ADDRESS_SCRATCH)) begin
      scratch <= access_wdata;
    end
  end

  // read before this cycle's update
  always_comb begin
    read_value = '0;
    if (access_address == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (access_address == ADDRESS_LINK_STATUS) begin
      read_value = {down_status, 14'd0, enable_status, lock_status};
    end else if (access_address == ADDRESS_SCRATCH) begin
      read_value = scratch;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (access_address == ADDRESS_FIRST_COUNTER + 8'(index)) begin
          read_value = {16'd0, counters[index]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_ack <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_ack <= access_valid;
      access_rdata <= (access_valid && !access_write) ? read_value : 32'd0;
    end
  end

endmodule
