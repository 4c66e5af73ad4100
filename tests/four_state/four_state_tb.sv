// Control outputs after reset from an unknown start
`timescale 1ps / 1ps
module four_state_tb;
  import retimer_pkg::*;

  localparam int CORE_HALF = 444;
  localparam int RX_HALF = 500;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;

  // Core and partition reset control both act within this many core edges
  // of core_rst_n falling: two synchronizer stages, the logic reset register,
  // the partition's own core_rst_n register and its output register.
  localparam int ACTED_CYCLES = 8;

  // RX lane signals, named as the ports so that .* connects them
  `define LANE(n) \
    logic [31:0] rx_data_``n = '0; \
    logic [1:0] rx_sync_``n = '0; \
    logic rx_valid_``n = 1'b0; \
    logic rx_clk_``n = 1'b0; \
    logic rx_rst_n_``n = 1'b0; \
    wire [31:0] tx_data_``n; \
    wire [1:0] tx_sync_``n; \
    wire tx_valid_``n; \
    logic tx_ready_``n = 1'b0;
  `LANE(0) `LANE(1) `LANE(2) `LANE(3) `LANE(4) `LANE(5) `LANE(6) `LANE(7)
  `LANE(8) `LANE(9) `LANE(10) `LANE(11) `LANE(12) `LANE(13) `LANE(14) `LANE(15)

  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [575:0] pt_in = '0;
  wire [575:0] pt_out;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  retimer_top dut (.*);

  // Gather the watched controls
  wire [15:0] tx_valid = {tx_valid_15, tx_valid_14, tx_valid_13, tx_valid_12, tx_valid_11, tx_valid_10,
                          tx_valid_9, tx_valid_8, tx_valid_7, tx_valid_6, tx_valid_5, tx_valid_4,
                          tx_valid_3, tx_valid_2, tx_valid_1, tx_valid_0};
  `define QUAD(q) {dut.u_quad_``q.lane_valid_3, dut.u_quad_``q.lane_valid_2, dut.u_quad_``q.lane_valid_1, \
                   dut.u_quad_``q.lane_valid_0, dut.u_quad_``q.lane_down_3, dut.u_quad_``q.lane_down_2, \
                   dut.u_quad_``q.lane_down_1, dut.u_quad_``q.lane_down_0, dut.u_quad_``q.reg_ack}
  wire [8:0] quad_controls [4] = '{`QUAD(0), `QUAD(1), `QUAD(2), `QUAD(3)};

  // Run the clocks, each lane at its own phase
  always #CORE_HALF core_clk = !core_clk;
  `define RX_CLOCK(n) initial begin #($urandom_range(2 * RX_HALF - 1)); forever #RX_HALF rx_clk_``n = !rx_clk_``n; end
  `RX_CLOCK(0) `RX_CLOCK(1) `RX_CLOCK(2) `RX_CLOCK(3) `RX_CLOCK(4) `RX_CLOCK(5) `RX_CLOCK(6) `RX_CLOCK(7)
  `RX_CLOCK(8) `RX_CLOCK(9) `RX_CLOCK(10) `RX_CLOCK(11) `RX_CLOCK(12) `RX_CLOCK(13) `RX_CLOCK(14) `RX_CLOCK(15)

  int core_cycle;
  int unknown_cycles;
  int checked_cycles;
  int reported;

  // Check the controls in the middle of every core cycle once reset has acted
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle > ACTED_CYCLES) begin
      checked_cycles++;
      if ($isunknown({cfg_in_ready, cfg_out_valid, tx_valid, quad_controls[0], quad_controls[1],
                      quad_controls[2], quad_controls[3]})) begin
        unknown_cycles++;
        if (reported < 5) begin
          reported++;
          $display("four state: cycle %0d: cfg_in_ready %b cfg_out_valid %b tx_valid %b", core_cycle,
                   cfg_in_ready, cfg_out_valid, tx_valid);
          for (int quad = 0; quad < 4; quad++)
            $display("four state: cycle %0d: u_quad_%0d lane_valid %b lane_down %b reg_ack %b", core_cycle, quad,
                     quad_controls[quad][8:5], quad_controls[quad][4:1], quad_controls[quad][0]);
        end
      end
    end
  end

  // Drive words on every lane after its reset
  `define RX_TRAFFIC(n) always @(posedge rx_clk_``n) if (rx_rst_n_``n) begin \
      rx_valid_``n <= 1'b1; rx_data_``n <= $urandom; rx_sync_``n <= 2'($urandom); end
  `RX_TRAFFIC(0) `RX_TRAFFIC(1) `RX_TRAFFIC(2) `RX_TRAFFIC(3) `RX_TRAFFIC(4) `RX_TRAFFIC(5) `RX_TRAFFIC(6)
  `RX_TRAFFIC(7) `RX_TRAFFIC(8) `RX_TRAFFIC(9) `RX_TRAFFIC(10) `RX_TRAFFIC(11) `RX_TRAFFIC(12) `RX_TRAFFIC(13)
  `RX_TRAFFIC(14) `RX_TRAFFIC(15)

  initial begin
    $display("four state: every register starts unknown, resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // release the lane resets, then the core reset
    #1;
    {rx_rst_n_0, rx_rst_n_1, rx_rst_n_2, rx_rst_n_3, rx_rst_n_4, rx_rst_n_5, rx_rst_n_6, rx_rst_n_7,
     rx_rst_n_8, rx_rst_n_9, rx_rst_n_10, rx_rst_n_11, rx_rst_n_12, rx_rst_n_13, rx_rst_n_14, rx_rst_n_15} = '1;
    repeat (2) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    {tx_ready_0, tx_ready_1, tx_ready_2, tx_ready_3, tx_ready_4, tx_ready_5, tx_ready_6, tx_ready_7,
     tx_ready_8, tx_ready_9, tx_ready_10, tx_ready_11, tx_ready_12, tx_ready_13, tx_ready_14, tx_ready_15} = '1;
    $display("four state: resets released at core cycle %0d", core_cycle);

    // read the ID register once, so that a response leaves
    repeat (20) @(posedge core_clk);
    #1;
    cfg_in_data = 32'h1010_0000;
    cfg_in_valid = 1'b1;
    do @(posedge core_clk); while (cfg_in_ready !== 1'b1);
    #1 cfg_in_valid = 1'b0;
    $display("four state: ID read request accepted at core cycle %0d", core_cycle);

    repeat (RUN_CYCLES) @(posedge core_clk);
    if (unknown_cycles == 0)
      $display("four state: PASS no control output unknown in %0d core cycles after reset acted", checked_cycles);
    else
      $error("four state: FAIL a control output unknown in %0d of %0d core cycles after reset acted",
             unknown_cycles, checked_cycles);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 1000) * 2 * CORE_HALF);
    $error("four state: FAIL the run did not finish, %0d unknown cycles", unknown_cycles);
    $finish;
  end
endmodule
