// Top-level review cases
`timescale 1ps / 1fs

module tb_top_cases;
  import review_pkg::*;

  localparam real CORE_PERIOD = 888.889;
  localparam int DOWN_BOUND = 13;

  localparam int KIND_NONE = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_EIEOS = 2;
  localparam int KIND_SKP = 3;

  // lane settings
  real lane_period[16];
  real lane_start[16];
  int lane_gap_phase[16];
  bit lane_stopped[16] = '{default: 0};
  bit lane_sending[16] = '{default: 0};
  bit rx_gaps = 0;
  int skp_interval = 64;

  // Repeat the EIEOS sequence every 64 blocks, because a lane takes no marker
  // for about 90 cycles after a reset or a lock drop, which passes over the
  // first sequence. Keep the interval a multiple of the SKP interval, because
  // the lane source sends an EIEOS in place of a SKP set due in the same block.
  int eieos_interval = 64;

  // Send 4 data blocks ahead of each lane's first EIEOS. After a lane reset
  // the first write and the 11 words after it are discarded, so an EIEOS
  // among them would be lost.
  int preamble_blocks = 4;

  // TX PHY settings
  bit tx_running = 0;
  bit tx_gaps = 0;
  int tx_gap_phase = 0;

  // checks
  bit watch_underrun = 0;
  bit strict_order = 1;
  bit watch_edges = 0;

  logic core_clk = 0;
  realtime edge_time = 0;
  logic core_rst_n = 0;
  logic [15:0] rx_clk;
  logic [15:0] rx_rst_n = '0;
  logic [31:0] rx_data[16];
  logic [1:0] rx_sync[16];
  logic [15:0] rx_valid;
  logic [31:0] tx_data[16];
  logic [1:0] tx_sync[16];
  logic [15:0] tx_valid;
  logic tx_ready = 0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 0;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready = 1;
  logic [575:0] pt_out;
  logic [143:0] scan_out;

  // core clock, edge time noted before the edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      edge_time = $realtime;
      core_clk = 1;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    lane_source #(.LANE(lane), .SEED_INDEX(lane)) u_source (
      .rx_clk(rx_clk[lane]),
      .rx_data(rx_data[lane]),
      .rx_sync(rx_sync[lane]),
      .rx_valid(rx_valid[lane])
    );

    // copy the settings before the lane clock starts
    initial begin
      #5;
      u_source.period = lane_period[lane];
      u_source.start_delay = lane_start[lane];
      u_source.gap_phase = lane_gap_phase[lane];
      u_source.gaps = rx_gaps;
      u_source.skp_interval = skp_interval;
      u_source.eieos_interval = eieos_interval;
      u_source.preamble_blocks = preamble_blocks;
    end

    always @(lane_stopped[lane]) u_source.stopped = lane_stopped[lane];
    always @(lane_sending[lane]) u_source.sending = lane_sending[lane];
  end

  retimer_top u_dut (
    .rx_clk_0(rx_clk[0]), .rx_rst_n_0(rx_rst_n[0]), .rx_data_0(rx_data[0]), .rx_sync_0(rx_sync[0]), .rx_valid_0(rx_valid[0]),
    .rx_clk_1(rx_clk[1]), .rx_rst_n_1(rx_rst_n[1]), .rx_data_1(rx_data[1]), .rx_sync_1(rx_sync[1]), .rx_valid_1(rx_valid[1]),
    .rx_clk_2(rx_clk[2]), .rx_rst_n_2(rx_rst_n[2]), .rx_data_2(rx_data[2]), .rx_sync_2(rx_sync[2]), .rx_valid_2(rx_valid[2]),
    .rx_clk_3(rx_clk[3]), .rx_rst_n_3(rx_rst_n[3]), .rx_data_3(rx_data[3]), .rx_sync_3(rx_sync[3]), .rx_valid_3(rx_valid[3]),
    .rx_clk_4(rx_clk[4]), .rx_rst_n_4(rx_rst_n[4]), .rx_data_4(rx_data[4]), .rx_sync_4(rx_sync[4]), .rx_valid_4(rx_valid[4]),
    .rx_clk_5(rx_clk[5]), .rx_rst_n_5(rx_rst_n[5]), .rx_data_5(rx_data[5]), .rx_sync_5(rx_sync[5]), .rx_valid_5(rx_valid[5]),
    .rx_clk_6(rx_clk[6]), .rx_rst_n_6(rx_rst_n[6]), .rx_data_6(rx_data[6]), .rx_sync_6(rx_sync[6]), .rx_valid_6(rx_valid[6]),
    .rx_clk_7(rx_clk[7]), .rx_rst_n_7(rx_rst_n[7]), .rx_data_7(rx_data[7]), .rx_sync_7(rx_sync[7]), .rx_valid_7(rx_valid[7]),
    .rx_clk_8(rx_clk[8]), .rx_rst_n_8(rx_rst_n[8]), .rx_data_8(rx_data[8]), .rx_sync_8(rx_sync[8]), .rx_valid_8(rx_valid[8]),
    .rx_clk_9(rx_clk[9]), .rx_rst_n_9(rx_rst_n[9]), .rx_data_9(rx_data[9]), .rx_sync_9(rx_sync[9]), .rx_valid_9(rx_valid[9]),
    .rx_clk_10(rx_clk[10]), .rx_rst_n_10(rx_rst_n[10]), .rx_data_10(rx_data[10]), .rx_sync_10(rx_sync[10]), .rx_valid_10(rx_valid[10]),
    .rx_clk_11(rx_clk[11]), .rx_rst_n_11(rx_rst_n[11]), .rx_data_11(rx_data[11]), .rx_sync_11(rx_sync[11]), .rx_valid_11(rx_valid[11]),
    .rx_clk_12(rx_clk[12]), .rx_rst_n_12(rx_rst_n[12]), .rx_data_12(rx_data[12]), .rx_sync_12(rx_sync[12]), .rx_valid_12(rx_valid[12]),
    .rx_clk_13(rx_clk[13]), .rx_rst_n_13(rx_rst_n[13]), .rx_data_13(rx_data[13]), .rx_sync_13(rx_sync[13]), .rx_valid_13(rx_valid[13]),
    .rx_clk_14(rx_clk[14]), .rx_rst_n_14(rx_rst_n[14]), .rx_data_14(rx_data[14]), .rx_sync_14(rx_sync[14]), .rx_valid_14(rx_valid[14]),
    .rx_clk_15(rx_clk[15]), .rx_rst_n_15(rx_rst_n[15]), .rx_data_15(rx_data[15]), .rx_sync_15(rx_sync[15]), .rx_valid_15(rx_valid[15]),
    .tx_data_0(tx_data[0]), .tx_sync_0(tx_sync[0]), .tx_valid_0(tx_valid[0]), .tx_ready_0(tx_ready),
    .tx_data_1(tx_data[1]), .tx_sync_1(tx_sync[1]), .tx_valid_1(tx_valid[1]), .tx_ready_1(tx_ready),
    .tx_data_2(tx_data[2]), .tx_sync_2(tx_sync[2]), .tx_valid_2(tx_valid[2]), .tx_ready_2(tx_ready),
    .tx_data_3(tx_data[3]), .tx_sync_3(tx_sync[3]), .tx_valid_3(tx_valid[3]), .tx_ready_3(tx_ready),
    .tx_data_4(tx_data[4]), .tx_sync_4(tx_sync[4]), .tx_valid_4(tx_valid[4]), .tx_ready_4(tx_ready),
    .tx_data_5(tx_data[5]), .tx_sync_5(tx_sync[5]), .tx_valid_5(tx_valid[5]), .tx_ready_5(tx_ready),
    .tx_data_6(tx_data[6]), .tx_sync_6(tx_sync[6]), .tx_valid_6(tx_valid[6]), .tx_ready_6(tx_ready),
    .tx_data_7(tx_data[7]), .tx_sync_7(tx_sync[7]), .tx_valid_7(tx_valid[7]), .tx_ready_7(tx_ready),
    .tx_data_8(tx_data[8]), .tx_sync_8(tx_sync[8]), .tx_valid_8(tx_valid[8]), .tx_ready_8(tx_ready),
    .tx_data_9(tx_data[9]), .tx_sync_9(tx_sync[9]), .tx_valid_9(tx_valid[9]), .tx_ready_9(tx_ready),
    .tx_data_10(tx_data[10]), .tx_sync_10(tx_sync[10]), .tx_valid_10(tx_valid[10]), .tx_ready_10(tx_ready),
    .tx_data_11(tx_data[11]), .tx_sync_11(tx_sync[11]), .tx_valid_11(tx_valid[11]), .tx_ready_11(tx_ready),
    .tx_data_12(tx_data[12]), .tx_sync_12(tx_sync[12]), .tx_valid_12(tx_valid[12]), .tx_ready_12(tx_ready),
    .tx_data_13(tx_data[13]), .tx_sync_13(tx_sync[13]), .tx_valid_13(tx_valid[13]), .tx_ready_13(tx_ready),
    .tx_data_14(tx_data[14]), .tx_sync_14(tx_sync[14]), .tx_valid_14(tx_valid[14]), .tx_ready_14(tx_ready),
    .tx_data_15(tx_data[15]), .tx_sync_15(tx_sync[15]), .tx_valid_15(tx_valid[15]), .tx_ready_15(tx_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .pt_in('0),
    .pt_out(pt_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // partition status, seen at the partition ports
  wire [15:0] lane_down = {
    u_dut.u_quad_3.lane_down_3,
    u_dut.u_quad_3.lane_down_2,
    u_dut.u_quad_3.lane_down_1,
    u_dut.u_quad_3.lane_down_0,
    u_dut.u_quad_2.lane_down_3,
    u_dut.u_quad_2.lane_down_2,
    u_dut.u_quad_2.lane_down_1,
    u_dut.u_quad_2.lane_down_0,
    u_dut.u_quad_1.lane_down_3,
    u_dut.u_quad_1.lane_down_2,
    u_dut.u_quad_1.lane_down_1,
    u_dut.u_quad_1.lane_down_0,
    u_dut.u_quad_0.lane_down_3,
    u_dut.u_quad_0.lane_down_2,
    u_dut.u_quad_0.lane_down_1,
    u_dut.u_quad_0.lane_down_0
  };
  wire any_overflow =
      u_dut.u_quad_0.lane_overflow_0 |
      u_dut.u_quad_0.lane_overflow_1 |
      u_dut.u_quad_0.lane_overflow_2 |
      u_dut.u_quad_0.lane_overflow_3 |
      u_dut.u_quad_1.lane_overflow_0 |
      u_dut.u_quad_1.lane_overflow_1 |
      u_dut.u_quad_1.lane_overflow_2 |
      u_dut.u_quad_1.lane_overflow_3 |
      u_dut.u_quad_2.lane_overflow_0 |
      u_dut.u_quad_2.lane_overflow_1 |
      u_dut.u_quad_2.lane_overflow_2 |
      u_dut.u_quad_2.lane_overflow_3 |
      u_dut.u_quad_3.lane_overflow_0 |
      u_dut.u_quad_3.lane_overflow_1 |
      u_dut.u_quad_3.lane_overflow_2 |
      u_dut.u_quad_3.lane_overflow_3;

  // TX PHY at 1.0 GHz, one word slot a PHY cycle, with its own gearbox gap
  real tx_phase = 0.0;
  int tx_slot = 0;
  always @(posedge core_clk) begin
    automatic bit slot = 0;
    if (tx_running) begin
      tx_phase += CORE_PERIOD / 1000.0;
      if (tx_phase >= 1.0) begin
        tx_phase -= 1.0;
        tx_slot++;
        slot = !(tx_gaps && tx_slot % 65 == tx_gap_phase);
      end
    end
    tx_ready <= slot;
  end

  // TX lane checks
  int unsigned total_transfers = 0;
  int unsigned total_underruns = 0;
  int unsigned total_lost = 0;
  int unsigned lanes_started = 0;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_check
    bit started = 0;
    bit synced = 0;
    int kind = KIND_NONE;
    int remaining = 0;
    int skp_words = 0;
    int reports = 0;

    // match a data word against the words sent on this lane
    function automatic void check_data(input logic [31:0] word);
      int skipped = 0;
      if (synced && sent_data[lane].size() > 0 && sent_data[lane][0] == word) begin
        void'(sent_data[lane].pop_front());
        return;
      end
      while (sent_data[lane].size() > 0 && sent_data[lane][0] != word) begin
        void'(sent_data[lane].pop_front());
        skipped++;
      end
      if (sent_data[lane].size() == 0) begin
        if (reports++ < 5)
          fail($sformatf("lane %0d sent a data word %h that it never received", lane, word));
        synced = 0;
        return;
      end
      void'(sent_data[lane].pop_front());
      if (synced && strict_order) begin
        total_lost += skipped;
        if (reports++ < 5)
          fail($sformatf("lane %0d lost %0d data words before %h", lane, skipped, word));
      end
      synced = 1;
    endfunction

    // follow the blocks of every transfer
    always @(posedge core_clk) begin
      if (tx_valid[lane] === 1'b1 && tx_ready === 1'b1) begin
        automatic logic [31:0] word = tx_data[lane];
        if (!started)
          lanes_started++;
        started = 1;
        total_transfers++;
        if (tx_sync[lane] != 2'b00) begin
          if (kind != KIND_NONE && strict_order && reports++ < 5)
            fail($sformatf("lane %0d block start %h inside a block", lane, word));
          skp_words = 0;
          remaining = 4;
          if (tx_sync[lane] == 2'b10)
            kind = KIND_DATA;
          else if (word == 32'h0000_0000)
            kind = KIND_EIEOS;
          else if (word == 32'hAAAA_AAAA)
            kind = KIND_SKP;
          else begin
            kind = KIND_NONE;
            if (reports++ < 5)
              fail($sformatf("lane %0d unknown block start %h sync %b", lane, word, tx_sync[lane]));
          end
        end else if (kind == KIND_NONE && strict_order && reports++ < 5) begin
          fail($sformatf("lane %0d word %h outside a block", lane, word));
        end
        case (kind)
          KIND_DATA: begin
            check_data(word);
            if (--remaining == 0)
              kind = KIND_NONE;
          end
          KIND_EIEOS: begin
            if (--remaining == 0)
              kind = KIND_NONE;
          end
          KIND_SKP: begin
            skp_words++;
            if (word[7:0] == 8'hE1) begin
              if ((skp_words < 2 || skp_words > 6) && reports++ < 5)
                fail($sformatf("lane %0d SKP ordered set of %0d symbols", lane, 4 * skp_words));
              kind = KIND_NONE;
            end
          end
          default: ;
        endcase
      end else if (watch_underrun && started && tx_ready === 1'b1 && tx_valid[lane] !== 1'b1) begin
        total_underruns++;
        if (reports++ < 5)
          fail($sformatf("lane %0d underrun, TX ready with no word", lane));
      end
    end
  end

  // forget the words in flight when lock is dropped on purpose
  task automatic restart_checks();
    for (int lane = 0; lane < 16; lane++)
      sent_data[lane].delete();
  endtask

  // configuration stream
  int tag = 0;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic cfg_send(input logic [31:0] word);
    int cycles = 0;
    cfg_in_data <= word;
    cfg_in_valid <= 1;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (cfg_in_ready !== 1'b1 && cycles < 500);
    if (cycles >= 500)
      fail("cfg_in_ready stays low");
    cfg_in_valid <= 0;
  endtask

  task automatic cfg_take(output logic [31:0] word);
    int cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!(cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) && cycles < 500);
    if (cycles >= 500)
      fail("no configuration response");
    word = cfg_out_data;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] header;
    tag = (tag + 1) % 16;
    cfg_send({4'h1, tag[3:0], 8'h00, address});
    cfg_take(header);
    if (header[31:28] != 4'h8 || header[27:24] != tag[3:0] || header[15:0] != address)
      fail($sformatf("read of %h answered %h", address, header));
    cfg_take(value);
  endtask

  // read the top counters that must stay zero
  task automatic check_counters(input bit expect_drops);
    logic [31:0] value;
    read_register(16'h1006, value);
    $display("%0t TX_UNDERRUNS %0d", $realtime, value[15:0]);
    if (value[15:0] != 0)
      fail($sformatf("TX_UNDERRUNS reads %0d", value[15:0]));
    read_register(16'h1002, value);
    $display("%0t LOCK_DROPS %0d", $realtime, value[15:0]);
    if (!expect_drops && value[15:0] != 0)
      fail($sformatf("LOCK_DROPS reads %0d", value[15:0]));
    read_register(16'h1003, value);
    $display("%0t SKP_ADDED %0d", $realtime, value[15:0]);
    read_register(16'h1004, value);
    $display("%0t SKP_REMOVED %0d", $realtime, value[15:0]);
  endtask

  // no partition overflow at any time
  always @(posedge core_clk)
    if (core_rst_n && any_overflow === 1'b1)
      fail("elastic buffer overflow pulse at a partition port");

  // reset both sides and start every lane with a few words of skew
  task automatic start_link();
    $display("%0t reset", $realtime);
    wait_cycles(10);
    rx_rst_n <= '1;
    wait_cycles(6);
    core_rst_n <= 1;
    wait_cycles(20);
    tx_running = 1;
    $display("%0t traffic on 16 lanes", $realtime);
    for (int lane = 0; lane < 16; lane++) begin
      #($urandom_range(400));
      lane_sending[lane] = 1;
    end
  endtask

  // wait until every TX lane has transferred a word
  task automatic wait_for_link(input int limit);
    int cycles = 0;
    while (lanes_started < 16 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (lanes_started < 16)
      fail($sformatf("only %0d TX lanes started after %0d cycles", lanes_started, limit));
    else
      $display("%0t all TX lanes transferring", $realtime);
  endtask

  `include "top_scenarios.svh"

endmodule
