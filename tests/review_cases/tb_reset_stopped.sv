// Lane reset with a stopped clock
`timescale 1ps / 1fs

module tb_reset_stopped;
  import review_pkg::*;

  localparam real CORE_PERIOD = 888.889;
  localparam int ITERATIONS = 24;
  localparam int DOWN_LIMIT = 5;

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

  logic [3:0] lane_hold = '0;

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
    .lane_hold_0(lane_hold[0]), .lane_hold_1(lane_hold[1]), .lane_hold_2(lane_hold[2]), .lane_hold_3(lane_hold[3]),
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

  // lane under test and its stale words
  int target = -1;
  bit checking = 0;
  bit stale[logic [31:0]];
  int unsigned fresh_words = 0;
  logic [27:0] last_sequence[4];
  bit sequence_known[4] = '{default: 0};

  // ordered-set words that repeat and so cannot mark a word as stale
  function automatic bit is_constant(input logic [31:0] word);
    return word == 32'hAAAA_AAAA || word == 32'h0000_0000 || word == 32'hFFFF_FFFF;
  endfunction

  // check every word read after the reset
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_rst_n && lane_overflow[lane] !== 1'b0)
        fail($sformatf("lane %0d overflow pulse", lane));
      if (core_rst_n && lane_valid[lane] === 1'b1) begin
        automatic logic [45:0] word = lane_data[lane];
        automatic bit data_word = word[44] && word[40:35] == '0;
        if ($isunknown(word))
          fail($sformatf("lane %0d word with unknown bits %h", lane, word));
        if (checking && lane == target) begin
          if (!is_constant(word[31:0]) && stale.exists(word[31:0])) begin
            fail($sformatf("lane %0d stale word %h after its reset", lane, word));
          end else begin
            fresh_words++;
          end
        end

        // check order of descrambled data words
        if (data_word) begin
          if (word[31:28] != lane[3:0])
            fail($sformatf("lane %0d data word %h from another lane", lane, word[31:0]));
          else if (sequence_known[lane] && word[27:0] != last_sequence[lane] + 1 && !(checking && lane == target))
            fail($sformatf("lane %0d word %0d after %0d", lane, word[27:0], last_sequence[lane]));
          last_sequence[lane] = word[27:0];
          sequence_known[lane] = 1;
        end
      end

      // restart the order check after a word without block lock
      if (core_rst_n && lane_valid[lane] === 1'b1 && lane_data[lane][44] !== 1'b1)
        sequence_known[lane] = 0;
    end
  end

  // stop or restart a lane clock
  task automatic set_stopped(input int lane, input bit value);
    case (lane)
      0: gen_lane[0].u_source.stopped = value;
      1: gen_lane[1].u_source.stopped = value;
      2: gen_lane[2].u_source.stopped = value;
      default: gen_lane[3].u_source.stopped = value;
    endcase
  endtask

  // remember every word handed to a lane so far
  task automatic take_stale(input int lane);
    logic [31:0] word;
    stale.delete();
    if (sent_words[lane].first(word))
      do
        stale[word] = 1;
      while (sent_words[lane].next(word));
  endtask

  initial begin
    static int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 10);

    // random clock phases, rates and gap phases
    gen_lane[0].u_source.start_delay = $urandom_range(999);
    gen_lane[1].u_source.start_delay = $urandom_range(999);
    gen_lane[2].u_source.start_delay = $urandom_range(999);
    gen_lane[3].u_source.start_delay = $urandom_range(999);
    gen_lane[0].u_source.period = 1000.6;
    gen_lane[1].u_source.period = 999.4;
    gen_lane[2].u_source.period = 1000.0;
    gen_lane[3].u_source.period = 999.7;
    gen_lane[0].u_source.eieos_interval = 8;
    gen_lane[1].u_source.eieos_interval = 8;
    gen_lane[2].u_source.eieos_interval = 8;
    gen_lane[3].u_source.eieos_interval = 8;
    gen_lane[0].u_source.skp_interval = 6;
    gen_lane[1].u_source.skp_interval = 6;
    gen_lane[2].u_source.skp_interval = 6;
    gen_lane[3].u_source.skp_interval = 6;
    gen_lane[0].u_source.gaps = 1;
    gen_lane[1].u_source.gaps = 1;
    gen_lane[2].u_source.gaps = 1;
    gen_lane[3].u_source.gaps = 1;

    // reset both sides
    $display("%0t reset", $realtime);
    repeat (10) @(posedge core_clk);
    rx_rst_n <= '1;
    repeat (6) @(posedge core_clk);
    core_rst_n <= 1;

    // start traffic
    $display("%0t traffic on four lanes", $realtime);
    gen_lane[0].u_source.sending = 1;
    gen_lane[1].u_source.sending = 1;
    gen_lane[2].u_source.sending = 1;
    gen_lane[3].u_source.sending = 1;
    repeat (200) @(posedge core_clk);

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      automatic int lane = $urandom_range(3);
      automatic int held = $urandom_range(4, 14);
      automatic int reset_wait = (iteration % 3 == 2) ? $urandom_range(12, 30) : $urandom_range(0, 6);
      automatic int reset_length = $urandom_range(50, 8000);
      automatic int return_wait = (iteration % 2 == 0) ? $urandom_range(20, 400) : $urandom_range(10000, 40000);

      // fill the lane's buffer, then stop its clock
      lane_hold[lane] <= 1;
      repeat (held) @(posedge core_clk);
      #($urandom_range(887));
      set_stopped(lane, 1);
      #(1500);
      take_stale(lane);
      $display("%0t lane %0d stopped with %0d cycles held, %0d words known", $realtime, lane, held, stale.size());

      // reset the lane while its clock is stopped
      repeat (reset_wait) @(posedge core_clk);
      #($urandom_range(887));
      rx_rst_n[lane] = 0;
      $display("%0t lane %0d reset for %0d ps", $realtime, lane, reset_length);
      fork
        begin
          repeat (2) @(posedge core_clk);
          lane_hold[lane] <= 0;
        end
        begin
          repeat (DOWN_LIMIT) @(posedge core_clk);
          if (lane_down[lane] !== 1'b1)
            fail($sformatf("lane %0d not down %0d cycles after its reset", lane, DOWN_LIMIT));
        end
        #(reset_length);
      join
      rx_rst_n[lane] = 1;

      // read side must stay empty while the clock is stopped
      repeat (6) @(posedge core_clk);
      target = lane;
      fresh_words = 0;
      checking = 1;
      #(return_wait);
      if (fresh_words != 0)
        fail($sformatf("lane %0d gave %0d words with its clock stopped", lane, fresh_words));

      // return the clock and follow the lane until it relocks
      if (lane_down[lane] !== 1'b1)
        fail($sformatf("lane %0d up again before its clock returned", lane));
      $display("%0t lane %0d clock returns", $realtime, lane);
      set_stopped(lane, 0);
      repeat (160) @(posedge core_clk);
      if (fresh_words == 0)
        fail($sformatf("lane %0d gave no word after its clock returned", lane));
      checking = 0;
      target = -1;
      $display("%0t lane %0d gave %0d new words after the reset", $realtime, lane, fresh_words);
    end

    finish("reset_stopped");
  end

endmodule
