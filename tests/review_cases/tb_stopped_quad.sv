// Stopped quad and stopped lane
`timescale 1ps / 1fs

module tb_stopped_quad;
  import review_pkg::*;

  localparam real CORE_PERIOD = 888.889;
  localparam int DOWN_BOUND = 13;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n = '0;
  logic [31:0] rx_data[4];
  logic [1:0] rx_sync[4];
  logic [3:0] rx_valid;
  logic [45:0] lane_data[4];
  logic [3:0] lane_valid;
  logic [3:0] lane_down;
  logic [3:0] lane_overflow;
  logic quad_active;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [23:0] scan_out;

  bit watch_down = 0;
  bit [3:0] expect_down = '0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // four lane sources
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    lane_source #(.LANE(lane), .SEED_INDEX(lane)) u_source (
      .rx_clk(rx_clk[lane]),
      .rx_data(rx_data[lane]),
      .rx_sync(rx_sync[lane]),
      .rx_valid(rx_valid[lane])
    );
  end

  lane_quad u_dut (
    .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
    .rx_rst_n_0(rx_rst_n[0]), .rx_rst_n_1(rx_rst_n[1]), .rx_rst_n_2(rx_rst_n[2]), .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_0(rx_data[0]), .rx_data_1(rx_data[1]), .rx_data_2(rx_data[2]), .rx_data_3(rx_data[3]),
    .rx_sync_0(rx_sync[0]), .rx_sync_1(rx_sync[1]), .rx_sync_2(rx_sync[2]), .rx_sync_3(rx_sync[3]),
    .rx_valid_0(rx_valid[0]), .rx_valid_1(rx_valid[1]), .rx_valid_2(rx_valid[2]), .rx_valid_3(rx_valid[3]),
    .seed_select(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_data_0(lane_data[0]), .lane_data_1(lane_data[1]), .lane_data_2(lane_data[2]), .lane_data_3(lane_data[3]),
    .lane_valid_0(lane_valid[0]), .lane_valid_1(lane_valid[1]), .lane_valid_2(lane_valid[2]), .lane_valid_3(lane_valid[3]),
    .lane_hold_0(1'b0), .lane_hold_1(1'b0), .lane_hold_2(1'b0), .lane_hold_3(1'b0),
    .lane_down_0(lane_down[0]), .lane_down_1(lane_down[1]), .lane_down_2(lane_down[2]), .lane_down_3(lane_down[3]),
    .lane_overflow_0(lane_overflow[0]), .lane_overflow_1(lane_overflow[1]),
    .lane_overflow_2(lane_overflow[2]), .lane_overflow_3(lane_overflow[3]),
    .quad_active(quad_active),
    .link_active(1'b1),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // flag overflows and unexpected lane downs
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_overflow[lane] !== 1'b0 && core_rst_n)
        fail($sformatf("lane %0d overflow pulse", lane));
      if (watch_down && !expect_down[lane] && lane_down[lane] !== 1'b0)
        fail($sformatf("lane %0d down while its clock runs", lane));
    end
  end

  // wait for a lane down and check how long it took
  task automatic expect_lane_down(input int lane);
    realtime stop_edge = last_edge_of(lane);
    realtime limit = stop_edge + DOWN_BOUND * CORE_PERIOD;
    while (lane_down[lane] !== 1'b1 && $realtime < limit + CORE_PERIOD)
      @(posedge core_clk);
    if (lane_down[lane] !== 1'b1)
      fail($sformatf("lane %0d not down %0d cycles after its last clock edge", lane, DOWN_BOUND));
    else begin
      real cycles = ($realtime - stop_edge) / CORE_PERIOD;
      $display("%0t lane %0d down %.1f cycles after its last clock edge", $realtime, lane, cycles);
      if (cycles < 8.0)
        fail($sformatf("lane %0d down after only %.1f cycles", lane, cycles));
      if ($realtime > limit)
        fail($sformatf("lane %0d down late, %.1f cycles", lane, cycles));
    end
  endtask

  // last rising edge of a lane clock
  function automatic realtime last_edge_of(input int lane);
    case (lane)
      0: return gen_lane[0].u_source.last_edge;
      1: return gen_lane[1].u_source.last_edge;
      2: return gen_lane[2].u_source.last_edge;
      default: return gen_lane[3].u_source.last_edge;
    endcase
  endfunction

  // stop or restart a lane clock
  task automatic set_stopped(input int lane, input bit value);
    case (lane)
      0: gen_lane[0].u_source.stopped = value;
      1: gen_lane[1].u_source.stopped = value;
      2: gen_lane[2].u_source.stopped = value;
      default: gen_lane[3].u_source.stopped = value;
    endcase
  endtask

  // wait for a lane to come back up after its clock returns
  task automatic expect_lane_up(input int lane);
    int cycles = 0;
    while (lane_down[lane] !== 1'b0 && cycles < 16) begin
      @(posedge core_clk);
      cycles++;
    end
    if (lane_down[lane] !== 1'b0)
      fail($sformatf("lane %0d still down 16 cycles after its clock returned", lane));
    else
      $display("%0t lane %0d up %0d cycles after its clock returned", $realtime, lane, cycles);
  endtask

  initial begin
    static int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // random clock phases and gap phases
    gen_lane[0].u_source.start_delay = $urandom_range(999);
    gen_lane[1].u_source.start_delay = $urandom_range(999);
    gen_lane[2].u_source.start_delay = $urandom_range(999);
    gen_lane[3].u_source.start_delay = $urandom_range(999);
    gen_lane[0].u_source.gap_phase = $urandom_range(64);
    gen_lane[1].u_source.gap_phase = $urandom_range(64);
    gen_lane[2].u_source.gap_phase = $urandom_range(64);
    gen_lane[3].u_source.gap_phase = $urandom_range(64);
    gen_lane[0].u_source.gaps = 1;
    gen_lane[1].u_source.gaps = 1;
    gen_lane[2].u_source.gaps = 1;
    gen_lane[3].u_source.gaps = 1;
    gen_lane[0].u_source.period = 1000.6;
    gen_lane[1].u_source.period = 999.4;
    gen_lane[2].u_source.period = 1000.6;
    gen_lane[3].u_source.period = 999.4;

    // reset both sides
    $timeformat(-9, 2, " ns", 10);
    $display("%0t reset", $realtime);
    repeat (10) @(posedge core_clk);
    rx_rst_n <= '1;
    repeat (6) @(posedge core_clk);
    core_rst_n <= 1;

    // start traffic
    $display("%0t traffic on four lanes with 1-in-65 gaps", $realtime);
    gen_lane[0].u_source.sending = 1;
    gen_lane[1].u_source.sending = 1;
    gen_lane[2].u_source.sending = 1;
    gen_lane[3].u_source.sending = 1;
    repeat (40) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++)
      if (lane_down[lane] !== 1'b0)
        fail($sformatf("lane %0d down with traffic running", lane));
    watch_down = 1;
    repeat (400) @(posedge core_clk);

    // stop one lane for 60 cycles
    $display("%0t stop lane 2 for 60 cycles", $realtime);
    #($urandom_range(887));
    expect_down = 4'b0100;
    set_stopped(2, 1);
    fork
      expect_lane_down(2);
      repeat (60) @(posedge core_clk);
    join
    if (lane_down[2] !== 1'b1)
      fail("lane 2 not down at the end of its 60-cycle stop");
    set_stopped(2, 0);
    expect_lane_up(2);
    expect_down = '0;
    repeat (200) @(posedge core_clk);

    // stop the whole quad
    $display("%0t stop all four lanes", $realtime);
    expect_down = 4'b1111;
    for (int lane = 0; lane < 4; lane++) begin
      #($urandom_range(300));
      set_stopped(lane, 1);
    end
    fork
      expect_lane_down(0);
      expect_lane_down(1);
      expect_lane_down(2);
      expect_lane_down(3);
    join
    repeat (100) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++)
      if (lane_down[lane] !== 1'b1)
        fail($sformatf("lane %0d up again while its clock is stopped", lane));

    // restart the quad
    $display("%0t restart all four lanes", $realtime);
    for (int lane = 0; lane < 4; lane++)
      set_stopped(lane, 0);
    fork
      expect_lane_up(0);
      expect_lane_up(1);
      expect_lane_up(2);
      expect_lane_up(3);
    join
    expect_down = '0;
    repeat (200) @(posedge core_clk);

    finish("stopped_quad");
  end

endmodule
