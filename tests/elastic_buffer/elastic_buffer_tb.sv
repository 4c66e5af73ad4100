// Elastic buffer crossing test
module elastic_buffer_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEPTHS [3] = '{12, 16, 24};
  localparam int LANES = 4;

  // The read side can discard the first write after a lane reset and the 11 words after it
  localparam int RESTART_DISCARD = 12;
  localparam real NS = 1000.0;

  int seed;
  real run_ns;
  real core_period;
  logic core_clk = 0;
  logic core_rst_n = 0;
  bit started = 0;
  bit draining = 0;
  int errors = 0;
  logic [31:0] random_state;
  bit traffic = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real uniform();
    return real'(next_random() & 32'hFFFF) / 65536.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] ERROR %s", $realtime / NS, message);
  endfunction

  // Core clock with its own ppm and phase
  initial begin
    real next_edge;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 20000.0;
    random_state = 32'(seed) * 32'd7919 + 32'd13;
    repeat (4)
      void'(next_random());
    core_period = 888.889 * (1.0 + (uniform() - 0.5) * 1.2e-3);
    started = 1;
    next_edge = uniform() * core_period;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += core_period / 2.0;
    end
  end

  for (genvar depth = 0; depth < 3; depth++) begin : channel
    logic [31:0] rx_data [LANES];
    logic [1:0] rx_sync [LANES];
    logic rx_valid [LANES];
    logic rx_clk [LANES];
    logic rx_rst_n [LANES];
    logic [45:0] lane_data [LANES];
    logic lane_valid [LANES];
    logic lane_hold [LANES];
    logic lane_down [LANES];
    logic lane_overflow [LANES];
    logic quad_active;
    logic [31:0] reg_rdata;
    logic reg_ack;
    logic [23:0] scan_out;
    logic [33:0] expected [LANES][$];
    longint words_in [LANES];
    longint words_out [LANES];
    longint words_dropped [LANES];
    bit first_read [LANES];
    bit lane_up [LANES];
    int most_waiting [LANES];
    bit link_active;

    lane_quad #(.EB_DEPTH(DEPTHS[depth])) dut (
      .rx_data_0(rx_data[0]), .rx_sync_0(rx_sync[0]), .rx_valid_0(rx_valid[0]), .rx_clk_0(rx_clk[0]), .rx_rst_n_0(rx_rst_n[0]),
      .rx_data_1(rx_data[1]), .rx_sync_1(rx_sync[1]), .rx_valid_1(rx_valid[1]), .rx_clk_1(rx_clk[1]), .rx_rst_n_1(rx_rst_n[1]),
      .rx_data_2(rx_data[2]), .rx_sync_2(rx_sync[2]), .rx_valid_2(rx_valid[2]), .rx_clk_2(rx_clk[2]), .rx_rst_n_2(rx_rst_n[2]),
      .rx_data_3(rx_data[3]), .rx_sync_3(rx_sync[3]), .rx_valid_3(rx_valid[3]), .rx_clk_3(rx_clk[3]), .rx_rst_n_3(rx_rst_n[3]),
      .core_clk(core_clk), .core_rst_n(core_rst_n),
      .lane_data_0(lane_data[0]), .lane_valid_0(lane_valid[0]), .lane_hold_0(lane_hold[0]),
      .lane_down_0(lane_down[0]), .lane_overflow_0(lane_overflow[0]),
      .lane_data_1(lane_data[1]), .lane_valid_1(lane_valid[1]), .lane_hold_1(lane_hold[1]),
      .lane_down_1(lane_down[1]), .lane_overflow_1(lane_overflow[1]),
      .lane_data_2(lane_data[2]), .lane_valid_2(lane_valid[2]), .lane_hold_2(lane_hold[2]),
      .lane_down_2(lane_down[2]), .lane_overflow_2(lane_overflow[2]),
      .lane_data_3(lane_data[3]), .lane_valid_3(lane_valid[3]), .lane_hold_3(lane_hold[3]),
      .lane_down_3(lane_down[3]), .lane_overflow_3(lane_overflow[3]),
      .quad_active(quad_active), .link_active(link_active),
      .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(6'd0), .reg_wdata(32'd0), .reg_rdata(reg_rdata), .reg_ack(reg_ack),
      .scan_mode(1'b0), .scan_en(1'b0), .scan_in(24'd0), .scan_out(scan_out),
      .seed_select(1'b0)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : rx
      // Receive clock, words and checks of one lane
      initial begin
        real period;
        real next_edge;
        longint cycle;
        int gap_phase;
        rx_clk[lane] = 0;
        rx_valid[lane] = 0;
        rx_data[lane] = '0;
        rx_sync[lane] = '0;
        rx_rst_n[lane] = 0;
        words_in[lane] = 0;
        wait (started);
        period = NS * (1.0 + (uniform() - 0.5) * 1.2e-3);
        gap_phase = next_random() % 65;
        next_edge = uniform() * period;
        cycle = 0;
        forever begin
          #(next_edge - $realtime);
          rx_clk[lane] = 1;
          if (rx_valid[lane] === 1'b1) begin
            expected[lane].push_back({rx_sync[lane], rx_data[lane]});
            words_in[lane]++;
          end
          next_edge += period / 2.0;
          #(next_edge - $realtime);
          rx_clk[lane] = 0;
          cycle++;
          if (cycle == 6)
            rx_rst_n[lane] = 1;

          // send random words with a 1-in-65 gap and never an EIEOS start, so that the lane stays unaligned
          rx_valid[lane] = cycle > 50 && !draining && (cycle + gap_phase) % 65 != 0;
          rx_data[lane] = next_random();
          rx_sync[lane] = 2'(next_random());
          if (rx_data[lane] == 32'h0000_0000)
            rx_data[lane] = 32'h00FF_00FF;
          next_edge += period / 2.0;
        end
      end

      // Read side, with bursts of hold that fill the buffer to a few entries below full
      initial begin
        int hold_left;
        int free_left;
        lane_hold[lane] = 0;
        words_out[lane] = 0;
        words_dropped[lane] = 0;
        first_read[lane] = 0;
        lane_up[lane] = 0;
        most_waiting[lane] = 0;
        hold_left = 0;
        free_left = 100;
        wait (started);
        forever begin
          @(negedge core_clk);
          if (lane_valid[lane] === 1'b1) begin
            words_out[lane]++;

            // drop the words discarded after the lane reset, once, at the first read
            if (!first_read[lane]) begin
              int found;
              first_read[lane] = 1;
              found = -1;
              foreach (expected[lane][index])
                if (found < 0 && expected[lane][index] === lane_data[lane][33:0])
                  found = index;
              if (found < 0)
                fail($sformatf("depth %0d lane %0d: first word read %h was never written", DEPTHS[depth], lane,
                               lane_data[lane][33:0]));
              else if (found > RESTART_DISCARD)
                fail($sformatf("depth %0d lane %0d: %0d words lost before the first read, at most %0d allowed",
                               DEPTHS[depth], lane, found, RESTART_DISCARD));
              if (found > 0) begin
                words_dropped[lane] = found;
                repeat (found)
                  void'(expected[lane].pop_front());
              end
              $display("[%0.3f ns] depth %0d lane %0d: first read, %0d words discarded after the lane reset",
                       $realtime / NS, DEPTHS[depth], lane, found);
            end

            if (expected[lane].size() == 0)
              fail($sformatf("depth %0d lane %0d: word %h read with none written", DEPTHS[depth], lane,
                             lane_data[lane]));
            else if (lane_data[lane][33:0] !== expected[lane][0])
              fail($sformatf("depth %0d lane %0d: read %h, expected %h", DEPTHS[depth], lane,
                             lane_data[lane][33:0], expected[lane][0]));
            if (expected[lane].size() > 0)
              void'(expected[lane].pop_front());
            if (lane_data[lane][45:34] !== 12'h0)
              fail($sformatf("depth %0d lane %0d: tags %h on an unaligned word", DEPTHS[depth], lane,
                             lane_data[lane][45:34]));
          end
          if (first_read[lane] && expected[lane].size() > most_waiting[lane])
            most_waiting[lane] = expected[lane].size();
          if (lane_overflow[lane] === 1'b1)
            fail($sformatf("depth %0d lane %0d: overflow", DEPTHS[depth], lane));

          // check the lane stays up once it has come up after its first write
          if (words_in[lane] > 0 && lane_down[lane] === 1'b0)
            lane_up[lane] = 1;
          if (traffic && !draining && lane_up[lane] && lane_down[lane] !== 1'b0)
            fail($sformatf("depth %0d lane %0d: lane down in traffic", DEPTHS[depth], lane));
          if (hold_left > 0) begin
            hold_left--;
            lane_hold[lane] = 1;
            if (hold_left == 0)
              free_left = 12 * DEPTHS[depth];
          end else begin
            lane_hold[lane] = 0;
            free_left--;
            if (free_left <= 0 && !draining)
              hold_left = 1 + next_random() % (DEPTHS[depth] - 5);
          end
        end
      end
    end

    always @(negedge core_clk)
      link_active <= traffic && !draining;
  end

  // Sequence and final count
  initial begin
    wait (started);
    #(20.0 * NS);
    @(negedge core_clk);
    core_rst_n = 1;
    #(60.0 * NS);
    traffic = 1;
    $display("depths 12, 16 and 24, seed %0d, core period %0.4f ns", seed, core_period / NS);
    #(run_ns * NS);
    $display("[%0.3f ns] stop writing and drain", $realtime / NS);
    draining = 1;
    #(200.0 * NS);
    for (int depth = 0; depth < 3; depth++)
      for (int lane = 0; lane < LANES; lane++) begin
        longint written;
        longint read;
        longint dropped;
        int left;
        int most;
        case (depth)
          0: begin
            written = channel[0].words_in[lane];
            read = channel[0].words_out[lane];
            dropped = channel[0].words_dropped[lane];
            left = channel[0].expected[lane].size();
            most = channel[0].most_waiting[lane];
          end
          1: begin
            written = channel[1].words_in[lane];
            read = channel[1].words_out[lane];
            dropped = channel[1].words_dropped[lane];
            left = channel[1].expected[lane].size();
            most = channel[1].most_waiting[lane];
          end
          default: begin
            written = channel[2].words_in[lane];
            read = channel[2].words_out[lane];
            dropped = channel[2].words_dropped[lane];
            left = channel[2].expected[lane].size();
            most = channel[2].most_waiting[lane];
          end
        endcase
        $display("depth %0d lane %0d: %0d words in, %0d out, %0d discarded at restart, at most %0d waiting",
                 DEPTHS[depth], lane, written, read, dropped, most);
        if (written != read + dropped || left != 0 || written < 1000)
          fail($sformatf("depth %0d lane %0d: %0d words in, %0d out, %0d discarded at restart", DEPTHS[depth], lane,
                         written, read, dropped));
      end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $error("elastic buffer test failed");
    end
    $finish;
  end

endmodule
