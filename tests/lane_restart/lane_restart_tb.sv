// Lane restart test
`timescale 1ps / 1fs

module lane_restart_tb;

  localparam real CORE_PERIOD = 888.889;
  localparam int SETTLE_CYCLES = 160;
  localparam int MAX_REPORTS = 30;

  // Every word captured later than this many RXCLK cycles after the pin rises must be forwarded
  localparam int DISCARD_LIMIT = 21;

  typedef enum int {
    STOPPED_SHORT,
    STOPPED_LONG,
    STOPPED_RELEASE_LATE,
    RUNNING_MINIMUM,
    RUNNING_LONG,
    ACTIVE_MINIMUM,
    ACTIVE_STOPPED,
    SILENT_ACTIVE,
    SILENT_IDLE,
    CORE_AFTER_LANE,
    WRITES_IN_CORE_RESET
  } kind_t;

  localparam int KINDS = 11;

  int seed = 1;
  int events = 45;
  int errors = 0;
  real lane_period = 1000.0;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [3:0] rx_clk = '0;
  logic [3:0] rx_rst_n = '0;
  logic [31:0] rx_data_0 = '0;
  logic [1:0] rx_sync_0 = '0;
  logic rx_valid_0 = 0;
  logic lane_hold_0 = 0;
  logic link_active = 0;

  logic [45:0] lane_data [4];
  logic [3:0] lane_valid;
  logic [3:0] lane_down;
  logic [3:0] lane_overflow;
  logic quad_active;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [23:0] scan_out;

  lane_quad u_dut (
    .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
    .rx_rst_n_0(rx_rst_n[0]), .rx_rst_n_1(rx_rst_n[1]), .rx_rst_n_2(rx_rst_n[2]), .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_0(rx_data_0), .rx_data_1(32'd0), .rx_data_2(32'd0), .rx_data_3(32'd0),
    .rx_sync_0(rx_sync_0), .rx_sync_1(2'd0), .rx_sync_2(2'd0), .rx_sync_3(2'd0),
    .rx_valid_0(rx_valid_0), .rx_valid_1(1'b0), .rx_valid_2(1'b0), .rx_valid_3(1'b0),
    .seed_select(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_data_0(lane_data[0]), .lane_data_1(lane_data[1]), .lane_data_2(lane_data[2]), .lane_data_3(lane_data[3]),
    .lane_valid_0(lane_valid[0]), .lane_valid_1(lane_valid[1]), .lane_valid_2(lane_valid[2]), .lane_valid_3(lane_valid[3]),
    .lane_hold_0(lane_hold_0), .lane_hold_1(1'b0), .lane_hold_2(1'b0), .lane_hold_3(1'b0),
    .lane_down_0(lane_down[0]), .lane_down_1(lane_down[1]), .lane_down_2(lane_down[2]), .lane_down_3(lane_down[3]),
    .lane_overflow_0(lane_overflow[0]), .lane_overflow_1(lane_overflow[1]),
    .lane_overflow_2(lane_overflow[2]), .lane_overflow_3(lane_overflow[3]),
    .quad_active(quad_active),
    .link_active(link_active),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // report one failure
  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%0t FAIL %s", $realtime, text);
  endfunction

  // run the core clock
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Lanes 1 to 3 run their clocks with no words, so quad_active shows lane 0 alone.
  for (genvar lane = 1; lane < 4; lane++) begin : gen_quiet
    initial begin
      #(10 + 250 * lane);
      forever #(500.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // The top returns quad_active registered as link_active. Lanes of the other
  // partitions are not modelled, except that others_running stands for them moving.
  bit others_running = 0;

  always @(posedge core_clk)
    link_active <= core_rst_n && (quad_active === 1'b1 || others_running);

  // run the lane 0 clock, held low while stopped
  bit lane_stopped = 0;
  real lane_phase = 0.0;

  // Wait for the phase, which the test sets at time 0.
  initial begin
    #10;
    #(lane_phase);
    forever begin
      #(lane_period / 2.0);
      if (lane_stopped)
        rx_clk[0] = 0;
      else
        rx_clk[0] = ~rx_clk[0];
    end
  end

  // traces by edge number, from 1
  realtime core_time[$] = '{0};
  realtime lane_time[$] = '{0};
  int captured_at_core[$] = '{0};
  bit down_trace[$] = '{0};
  bit valid_trace[$] = '{0};
  bit active_trace[$] = '{0};
  realtime capture_time[$];

  function automatic int core_edge();
    return core_time.size() - 1;
  endfunction

  // core edges at or before a time
  function automatic int core_edges_until(input realtime moment);
    int low = 0;
    int high = core_time.size() - 1;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (core_time[middle] <= moment)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  // time of the nth lane 0 edge after a moment, or -1 if it has not come yet
  function automatic realtime lane_edge_after(input realtime moment, input int count);
    int seen = 0;
    for (int index = 1; index < lane_time.size(); index++) begin
      if (lane_time[index] > moment) begin
        seen++;
        if (seen == count)
          return lane_time[index];
      end
    end
    return -1;
  endfunction

  // Send numbered words on lane 0 with the 1-in-65 gearbox gap. The lane never
  // sees an EIEOS, so every word stays raw and can be traced to its capture.
  bit sending = 0;
  int unsigned sequence_number = 0;
  int unsigned slot = 0;
  int gap_phase = 0;

  function automatic logic [1:0] sync_of(input int unsigned number);
    return (number % 3 == 0) ? 2'b01 : 2'b10;
  endfunction

  always @(posedge rx_clk[0]) begin
    lane_time.push_back($realtime);
    if (rx_valid_0 === 1'b1)
      capture_time.push_back($realtime);
    slot++;
    if (sending && slot % 65 != gap_phase) begin
      rx_data_0 <= {8'hC3, sequence_number[23:0]};
      rx_sync_0 <= sync_of(sequence_number);
      rx_valid_0 <= 1;
      sequence_number++;
    end else begin
      rx_valid_0 <= 0;
    end
  end

  // record the core side at each edge
  always @(posedge core_clk) begin
    core_time.push_back($realtime);
    captured_at_core.push_back(capture_time.size());
  end

  // sample the core side between edges
  int unsigned forwarded_sequence[$];
  int forwarded_edge[$];
  bit checking = 0;
  bit expect_up = 0;
  bit restart_pending = 0;
  bit down_before = 0;

  always @(negedge core_clk) begin
    down_trace.push_back(lane_down[0] === 1'b1);
    valid_trace.push_back(lane_valid[0] === 1'b1);
    active_trace.push_back(quad_active === 1'b1);
    if (checking) begin
      for (int lane = 0; lane < 4; lane++)
        if (lane_overflow[lane] !== 1'b0)
          fail($sformatf("lane %0d overflow pulse", lane));
      if (lane_valid[0] !== 1'b0 && lane_valid[0] !== 1'b1)
        fail("lane_valid_0 unknown");
      if (lane_down[0] !== 1'b0 && lane_down[0] !== 1'b1)
        fail("lane_down_0 unknown");
      if (quad_active !== 1'b0 && quad_active !== 1'b1)
        fail("quad_active unknown");
      if (expect_up && lane_down[0] !== 1'b0)
        fail("lane_down_0 high with no lane reset");
      if (lane_down[0] === 1'b1 && !down_before)
        restart_pending = 1;
      if (lane_valid[0] === 1'b1)
        take_word(lane_data[0]);
    end
    down_before = lane_down[0] === 1'b1;
  end

  // check one forwarded word for content and order
  task automatic take_word(input logic [45:0] word);
    int unsigned number = {8'd0, word[23:0]};
    if ($isunknown(word) || word[31:24] != 8'hC3) begin
      fail($sformatf("lane 0 word %h was never sent", word));
      return;
    end
    if (word[33:32] != sync_of(number))
      fail($sformatf("lane 0 word %0d with sync %b", number, word[33:32]));
    if (word[44] !== 1'b0 || word[40:35] !== '0)
      fail($sformatf("lane 0 word %0d with lock or ordered-set tags %h on an unaligned lane", number, word[45:34]));
    if (forwarded_sequence.size() > 0) begin
      automatic int unsigned last = forwarded_sequence[$];
      if (number <= last)
        fail($sformatf("lane 0 word %0d after word %0d", number, last));
      else if (number != last + 1 && !restart_pending)
        fail($sformatf("lane 0 words %0d to %0d lost with no restart", last + 1, number - 1));
    end
    restart_pending = 0;
    forwarded_sequence.push_back(number);
    forwarded_edge.push_back(core_edge());
  endtask

  // times of one lane reset
  typedef struct {
    kind_t kind;
    bit silent;
    realtime assert_time;
    realtime release_time;
    realtime stop_time;
    realtime return_time;
    realtime resume_time;
    realtime core_assert_time;
    realtime core_release_time;
    int last_edge;
  } restart_t;

  int widest_after_rise = 0;
  int widest_after_resume = 0;
  int silent_restarts = 0;
  int core_after_lane_restarts = 0;
  int core_write_restarts = 0;

  // words captured at or before a time
  function automatic int captures_until(input realtime moment);
    int count = 0;
    foreach (capture_time[index])
      if (capture_time[index] <= moment)
        count = index + 1;
    return count;
  endfunction

  // lane 0 edges after one time, up to and including another
  function automatic int lane_edges_between(input realtime start_time, input realtime end_time);
    int count = 0;
    for (int index = 1; index < lane_time.size(); index++)
      if (lane_time[index] > start_time && lane_time[index] <= end_time)
        count++;
    return count;
  endfunction

  // list the changes of lane_down_0 around one restart
  function automatic string down_changes(input int first_edge, input int last_edge);
    string text = $sformatf("lane_down_0 %0d at %0t", down_trace[first_edge], core_time[first_edge]);
    for (int edge_index = first_edge + 1; edge_index <= last_edge; edge_index++)
      if (down_trace[edge_index] != down_trace[edge_index - 1])
        text = {text, $sformatf(", %s at %0t", down_trace[edge_index] ? "rose" : "fell", core_time[edge_index])};
    return text;
  endfunction

  // check the ports around one lane reset from the traces
  function automatic void check_restart(input restart_t restart);
    string name = restart.kind.name();
    int errors_before = errors;
    int assert_edge = core_edges_until(restart.assert_time);
    realtime flag_early = lane_edge_after(restart.release_time, 3);
    realtime flag_late = lane_edge_after(restart.release_time, 4);
    realtime restart_time = restart.silent ? restart.resume_time : restart.release_time;
    realtime write_limit = lane_edge_after(restart_time, 16);
    realtime kept_after = lane_edge_after(restart_time, DISCARD_LIMIT);
    string reference = restart.silent ? "lane 0 started sending again" : "rx_rst_n_0 rose";
    int write_from;
    int write_edge = 0;
    int down_edge = 0;
    int up_edge = 0;
    int again_edge = 0;
    int runs = 0;
    int run_length = 0;
    int longest_run = 0;
    int first_word = -1;
    int last_word = -1;
    int letgo_sequence;
    int live_sequence;
    int kept_sequence;
    int window = 0;

    if (flag_late < 0 || write_limit < 0 || kept_after < 0) begin
      fail($sformatf("%s: lane 0 clock did not run after the reset", name));
      return;
    end

    // see the lane down within 3 edges of the flag falling at the assertion, one more for the synchronizer
    if (!down_trace[assert_edge + 4])
      fail($sformatf("%s: lane_down_0 low at the 4th CORECLK edge after rx_rst_n_0 fell", name));

    // A write after the reset needs the flag seen (2 edges), the acknowledgement
    // ended (1), the let-go crossed to the write side (2 RXCLK edges), the
    // pointer crossed back (2) and quad_active registered (1). Until then
    // quad_active can show only the jump of the write pointer to its start
    // code, which a real synchronizer can see as two codes, so two cycles are
    // allowed. Writes from before the assertion can show up to its 3rd edge.
    write_from = core_edges_until(flag_early) + 7;
    for (int edge_index = assert_edge + 4; edge_index < write_from; edge_index++) begin
      if (active_trace[edge_index]) begin
        if (run_length == 0)
          runs++;
        run_length++;
        if (run_length > longest_run)
          longest_run = run_length;
      end else begin
        run_length = 0;
      end
    end
    if (runs > 1 || longest_run > 2)
      fail($sformatf("%s: quad_active high in %0d runs, longest %0d cycles, between %0t and %0t, before lane 0 may write",
                     name, runs, longest_run, core_time[assert_edge + 4], core_time[write_from - 1]));

    // Lane 0 writes during the core reset in some cases. A pointer change
    // counts as the first write only from the 3rd CORECLK edge after
    // core_rst_n rises, because the follow lasts one cycle past the reset.
    if (restart.core_release_time >= 0) begin
      int core_assert_edge = core_edges_until(restart.core_assert_time);
      int core_follow_end = core_edges_until(restart.core_release_time) + 3;
      bit written = 0;
      for (int edge_index = core_assert_edge + 1; edge_index < core_follow_end; edge_index++)
        written |= active_trace[edge_index];
      if (restart.kind == WRITES_IN_CORE_RESET && !written)
        fail($sformatf("%s: quad_active low from %0t to %0t, lane 0 wrote nothing during the core reset",
                       name, core_time[core_assert_edge + 1], core_time[core_follow_end - 1]));
      if (core_follow_end > write_from)
        write_from = core_follow_end;
    end

    // find the first write after the reset, which quad_active shows one edge after the pointer changes
    for (int edge_index = write_from; edge_index <= restart.last_edge; edge_index++)
      if (active_trace[edge_index]) begin
        write_edge = edge_index;
        break;
      end
    if (write_edge == 0) begin
      fail($sformatf("%s: quad_active low from %0t to %0t, lane 0 never wrote after its reset",
                     name, core_time[write_from], core_time[restart.last_edge]));
      $display("%0t   %s: %s", $realtime, name, down_changes(assert_edge, restart.last_edge));
      return;
    end
    if (restart.silent && core_time[write_edge] < restart.resume_time)
      fail($sformatf("%s: quad_active high at %0t, while lane 0 sent nothing", name, core_time[write_edge]));

    // Expect the write within 12 RXCLK cycles, counted to the capture of the
    // word, with 2 edges to the buffer, 1 for a gearbox gap and 4 to quad_active.
    if (write_edge > core_edges_until(write_limit) + 4)
      fail($sformatf("%s: first write after the reset seen on quad_active at %0t, more than 12 RXCLK cycles after %s",
                     name, core_time[write_edge], reference));

    // find exactly one down interval
    for (int edge_index = assert_edge + 1; edge_index <= restart.last_edge; edge_index++) begin
      if (down_edge == 0 && down_trace[edge_index])
        down_edge = edge_index;
      else if (down_edge != 0 && up_edge == 0 && !down_trace[edge_index])
        up_edge = edge_index;
      else if (up_edge != 0 && down_trace[edge_index]) begin
        again_edge = edge_index;
        break;
      end
    end
    if (down_edge == 0 || up_edge == 0) begin
      fail($sformatf("%s: lane_down_0 gave no down interval", name));
      $display("%0t   %s: %s", $realtime, name, down_changes(assert_edge, restart.last_edge));
      return;
    end
    if (again_edge != 0)
      fail($sformatf("%s: lane_down_0 high again at %0t after it fell at %0t, a second down interval",
                     name, core_time[again_edge], core_time[up_edge]));

    // hold the lane down until its first write, then bring it up within 2 cycles of the pointer change
    if (up_edge < write_edge)
      fail($sformatf("%s: lane_down_0 fell at %0t, before the first write after the reset (on quad_active at %0t)",
                     name, core_time[up_edge], core_time[write_edge]));
    else if (up_edge > write_edge + 1)
      fail($sformatf("%s: lane_down_0 fell at %0t, more than 2 CORECLK cycles after the first write (on quad_active at %0t)",
                     name, core_time[up_edge], core_time[write_edge]));

    // Read no word while down, nor for 12 cycles after. lane_down_0 is a
    // register, so it shows the end of the down state one edge late.
    for (int edge_index = down_edge; edge_index <= up_edge + 11; edge_index++)
      if (valid_trace[edge_index]) begin
        fail($sformatf("%s: lane_valid_0 high at %0t, in the discard window from %0t to %0t",
                       name, core_time[edge_index], core_time[down_edge], core_time[up_edge + 11]));
        break;
      end

    // drop the words captured before the lane came up, keep the later ones
    letgo_sequence = captured_at_core[up_edge];
    live_sequence = captured_at_core[up_edge + 12];
    kept_sequence = captures_until(kept_after);
    foreach (forwarded_edge[index])
      if (forwarded_edge[index] > down_edge) begin
        first_word = forwarded_sequence[index];
        break;
      end else begin
        last_word = forwarded_sequence[index];
      end
    if (first_word < 0) begin
      fail($sformatf("%s: no word forwarded after the restart", name));
    end else begin
      if (first_word < letgo_sequence)
        fail($sformatf("%s: word %0d, captured at %0t before the lane came up at %0t, was forwarded",
                       name, first_word, capture_time[first_word], core_time[up_edge]));
      if (first_word > live_sequence)
        fail($sformatf("%s: words %0d to %0d, captured after the core side stopped following, were lost",
                       name, live_sequence, first_word - 1));
      if (first_word > kept_sequence)
        fail($sformatf("%s: words %0d to %0d, captured more than %0d RXCLK cycles after %s, were lost",
                       name, kept_sequence, first_word - 1, DISCARD_LIMIT, reference));

      // measure the discard window to the last word dropped
      if (first_word > 0 && capture_time[first_word - 1] > restart_time)
        window = lane_edges_between(restart_time, capture_time[first_word - 1]);
      if (restart.silent && window > widest_after_resume)
        widest_after_resume = window;
      if (!restart.silent && window > widest_after_rise)
        widest_after_rise = window;
      $display("%0t   %s: lane_down_0 high from %0t to %0t, first write on quad_active at %0t, words %0d to %0d dropped, the last captured %0d RXCLK cycles after %s",
               $realtime, name, core_time[down_edge], core_time[up_edge], core_time[write_edge], last_word + 1,
               first_word - 1, window, reference);
    end
    if (errors > errors_before)
      $display("%0t   %s: %s", $realtime, name, down_changes(assert_edge, restart.last_edge));
  endfunction

  // wait a number of core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // fill the buffer a little so that old words are waiting at the reset
  task automatic hold_briefly();
    lane_hold_0 <= 1;
    wait_cycles($urandom_range(3, 10));
  endtask

  // release the hold once the lane is down
  task automatic release_hold_when_down();
    fork
      begin
        fork
          wait (lane_down[0] === 1'b1);
          wait_cycles(8);
        join_any
        disable fork;
        @(posedge core_clk);
        lane_hold_0 <= 0;
      end
    join_none
  endtask

  // run one lane reset of the given kind
  task automatic lane_restart(input kind_t kind);
    restart_t restart;
    bit stale = $urandom_range(1);
    bit active = kind inside {ACTIVE_MINIMUM, ACTIVE_STOPPED, SILENT_ACTIVE};
    bit clock_stop = 0;
    realtime burst_start = -1;
    realtime burst_end = -1;
    restart.kind = kind;
    restart.silent = kind inside {SILENT_ACTIVE, SILENT_IDLE, CORE_AFTER_LANE, WRITES_IN_CORE_RESET};
    restart.stop_time = -1;
    restart.return_time = -1;
    restart.resume_time = -1;
    restart.core_assert_time = -1;
    restart.core_release_time = -1;

    // step the core reset cases through both link_active values and both reset lengths
    if (kind == CORE_AFTER_LANE)
      active = core_after_lane_restarts % 2;
    if (kind == WRITES_IN_CORE_RESET)
      active = core_write_restarts % 2;
    others_running = active;
    if (stale)
      hold_briefly();
    #($urandom_range(887));

    case (kind)
      STOPPED_SHORT, STOPPED_LONG, STOPPED_RELEASE_LATE, ACTIVE_STOPPED: begin
        lane_stopped = 1;
        restart.stop_time = $realtime;

        // With other lanes running the watchdog can mark the stopped lane down before its reset.
        if (active)
          expect_up = 0;
        #(lane_period);
        if ($urandom_range(2) != 0)
          #($urandom_range(1, 15) * CORE_PERIOD + $urandom_range(887));
        expect_up = 0;
        rx_rst_n[0] = 0;
        restart.assert_time = $realtime;
        if (stale)
          release_hold_when_down();
        if (kind == STOPPED_SHORT || kind == ACTIVE_STOPPED) begin
          #($urandom_range(20, 800));
          rx_rst_n[0] = 1;
          restart.release_time = $realtime;
          #($urandom_range(0, 700));
          lane_stopped = 0;
          @(posedge rx_clk[0]);
          restart.return_time = $realtime;
        end else if (kind == STOPPED_LONG) begin
          #($urandom_range(2000, 20000));
          rx_rst_n[0] = 1;
          restart.release_time = $realtime;
          #($urandom_range(0, 30000));
          lane_stopped = 0;
          @(posedge rx_clk[0]);
          restart.return_time = $realtime;
        end else begin
          realtime earliest = restart.assert_time + 4 * lane_period + 1.0;

          // keep the pin low for the running minimum as well
          #($urandom_range(0, 8000));
          lane_stopped = 0;
          @(posedge rx_clk[0]);
          restart.return_time = $realtime;
          #($urandom_range(0, 6) * lane_period + $urandom_range(1, 999));
          if ($realtime < earliest)
            #(earliest - $realtime);
          rx_rst_n[0] = 1;
          restart.release_time = $realtime;
        end
      end
      SILENT_ACTIVE, SILENT_IDLE: begin
        realtime length = 4 * lane_period + 1.0;

        // Take the minimum and a long reset, each with no valid words and with the clock stopped after the release.
        if (silent_restarts % 2 == 1)
          length = $urandom_range(5, 30) * lane_period + $urandom_range(999);
        clock_stop = (silent_restarts / 2) % 2;
        silent_restarts++;
        expect_up = 0;
        sending = 0;
        rx_rst_n[0] = 0;
        restart.assert_time = $realtime;
        if (stale)
          release_hold_when_down();
        #(length);
        rx_rst_n[0] = 1;
        restart.release_time = $realtime;
        if (clock_stop) begin
          repeat ($urandom_range(1, 12))
            @(posedge rx_clk[0]);
          lane_stopped = 1;
          restart.stop_time = $realtime;
        end

        // stay silent well past the watchdog, then send again
        wait_cycles($urandom_range(60, 150));
        sending = 1;
        lane_stopped = 0;
        restart.resume_time = $realtime;
        if (clock_stop) begin
          @(posedge rx_clk[0]);
          restart.return_time = $realtime;
        end
      end
      CORE_AFTER_LANE: begin
        realtime length = 4 * lane_period + 1.0;
        realtime core_length = 4 * CORE_PERIOD + 1.0;
        int offset = 6 - core_after_lane_restarts % 7;
        if ((core_after_lane_restarts / 2) % 2 == 1)
          length = $urandom_range(5, 30) * lane_period + $urandom_range(999);
        core_after_lane_restarts++;
        expect_up = 0;
        sending = 0;
        rx_rst_n[0] = 0;
        restart.assert_time = $realtime;
        if (stale)
          release_hold_when_down();

        // Release the core reset 0 to 6 CORECLK cycles after the lane reset
        // with the minimum low time, so it starts before or after the lane release.
        restart.core_release_time = restart.assert_time + length + offset * CORE_PERIOD;
        restart.core_assert_time = restart.core_release_time - core_length;
        fork
          begin
            #(length);
            rx_rst_n[0] = 1;
            restart.release_time = $realtime;
          end
          begin
            #(restart.core_assert_time - $realtime);
            core_rst_n = 0;
            #(core_length);
            core_rst_n = 1;
          end
        join

        // stay silent well past the watchdog, then send again
        wait_cycles($urandom_range(60, 150));
        sending = 1;
        restart.resume_time = $realtime;
      end
      WRITES_IN_CORE_RESET: begin
        realtime length = 4 * lane_period + 1.0;
        if ((core_write_restarts / 2) % 2 == 1)
          length = $urandom_range(5, 30) * lane_period + $urandom_range(999);
        core_write_restarts++;
        expect_up = 0;
        sending = 0;
        rx_rst_n[0] = 0;
        restart.assert_time = $realtime;
        if (stale)
          release_hold_when_down();
        #(length);
        rx_rst_n[0] = 1;
        restart.release_time = $realtime;

        // let the write side finish its handshake with the lane silent
        wait_cycles($urandom_range(30, 60));
        #($urandom_range(887));
        core_rst_n = 0;
        restart.core_assert_time = $realtime;

        // Send a short burst inside the core reset and keep the reset low
        // until its last write has crossed, about 3 RXCLK and 3 CORECLK cycles.
        wait_cycles(2);
        sending = 1;
        burst_start = $realtime;
        repeat ($urandom_range(3, 12))
          @(posedge rx_clk[0]);
        sending = 0;
        burst_end = $realtime;
        wait_cycles($urandom_range(10, 16));
        #($urandom_range(887));
        core_rst_n = 1;
        restart.core_release_time = $realtime;

        // stay silent well past the watchdog, then send again
        wait_cycles($urandom_range(60, 150));
        sending = 1;
        restart.resume_time = $realtime;
      end
      default: begin
        realtime length = 4 * lane_period + 1.0;
        if (kind == RUNNING_LONG)
          length = $urandom_range(5, 30) * lane_period + $urandom_range(999);
        expect_up = 0;
        rx_rst_n[0] = 0;
        restart.assert_time = $realtime;
        if (stale)
          release_hold_when_down();
        #(length);
        rx_rst_n[0] = 1;
        restart.release_time = $realtime;
      end
    endcase

    if (restart.core_release_time >= 0)
      $display("%0t lane 0 %s: rx_rst_n_0 low from %0t to %0t, core_rst_n low from %0t to %0t%s, sending again at %0t%s%s",
               $realtime, kind.name(), restart.assert_time, restart.release_time, restart.core_assert_time,
               restart.core_release_time,
               burst_start < 0 ? "" : $sformatf(", words sent from %0t to %0t", burst_start, burst_end),
               restart.resume_time, active ? ", other lanes running" : "", stale ? ", old words waiting" : "");
    else if (restart.silent && clock_stop)
      $display("%0t lane 0 %s: rx_rst_n_0 low from %0t to %0t, no words since, clock stopped from %0t to %0t%s%s",
               $realtime, kind.name(), restart.assert_time, restart.release_time, restart.stop_time,
               restart.return_time, active ? ", other lanes running" : "", stale ? ", old words waiting" : "");
    else if (restart.silent)
      $display("%0t lane 0 %s: rx_rst_n_0 low from %0t to %0t, no words until %0t%s%s", $realtime, kind.name(),
               restart.assert_time, restart.release_time, restart.resume_time,
               active ? ", other lanes running" : "", stale ? ", old words waiting" : "");
    else if (restart.stop_time >= 0)
      $display("%0t lane 0 %s: clock stopped at %0t, rx_rst_n_0 low from %0t to %0t, clock back at %0t%s%s",
               $realtime, kind.name(), restart.stop_time, restart.assert_time, restart.release_time,
               restart.return_time, active ? ", other lanes running" : "", stale ? ", old words waiting" : "");
    else
      $display("%0t lane 0 %s: rx_rst_n_0 low from %0t to %0t%s%s", $realtime, kind.name(),
               restart.assert_time, restart.release_time, active ? ", other lanes running" : "",
               stale ? ", old words waiting" : "");

    // let the lane restart, then judge it
    wait_cycles(SETTLE_CYCLES);
    restart.last_edge = core_edge();
    check_restart(restart);
    expect_up = 1;
    others_running = 0;
  endtask

  initial begin
    kind_t kind;
    string case_name;
    int only;
    only = -1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 10);
    lane_period = 1000.0 + ($urandom_range(1200) - 600.0) / 1000.0;
    lane_phase = $urandom_range(999);
    gap_phase = $urandom_range(64);

    // pick one kind of reset, or take them all in turn
    if ($value$plusargs("case=%s", case_name)) begin
      for (int index = 0; index < KINDS; index++)
        if (kind_t'(index).name() == case_name)
          only = index;
      if (only < 0) begin
        $error("RESULT lane_restart FAIL (no case named %s)", case_name);
        $finish;
      end
    end
    $display("lane_restart seed %0d, lane 0 period %.3f ps, %0d lane resets%s", seed, lane_period, events,
             only < 0 ? "" : {" of kind ", case_name});

    // reset both sides
    wait_cycles(10);
    rx_rst_n <= '1;
    wait_cycles(8);
    core_rst_n <= 1;
    wait_cycles(10);

    // start lane 0 and check that it runs
    sending = 1;
    wait_cycles(60);
    checking = 1;
    wait_cycles(60);
    if (lane_down[0] !== 1'b0)
      fail("lane_down_0 high with lane 0 running");
    if (forwarded_sequence.size() == 0)
      fail("no word forwarded on lane 0");
    expect_up = 1;

    // lane resets in mid-traffic
    for (int index = 0; index < events; index++) begin
      kind = kind_t'(only < 0 ? index % KINDS : only);
      lane_restart(kind);
      wait_cycles($urandom_range(20, 80));
    end

    $display("%0t %0d words forwarded", $realtime, forwarded_sequence.size());
    $display("largest discard window %0d RXCLK cycles after rx_rst_n_0 rose, %0d after a silent lane sent again, limit %0d",
             widest_after_rise, widest_after_resume, DISCARD_LIMIT);
    if (errors == 0)
      $display("RESULT lane_restart PASS");
    else
      $error("RESULT lane_restart FAIL (%0d errors)", errors);
    $finish;
  end

  // end a run that hangs
  initial begin
    #(2ms);
    $error("RESULT lane_restart FAIL (time limit)");
    $finish;
  end

endmodule
