// Top-level review scenarios

  // handshake ports may change only at a core clock edge
  always @(cfg_in_ready or cfg_out_valid or tx_valid)
    if (watch_edges && $realtime != edge_time)
      fail($sformatf("handshake output changed %.0f ps after a core clock edge", $realtime - edge_time));

  // sample the handshake outputs and any completed transfer at an edge
  function automatic bit ports_low();
    return cfg_in_ready === 1'b0 && cfg_out_valid === 1'b0 && tx_valid === '0;
  endfunction

  function automatic bit handshake_seen();
    return (cfg_in_valid && cfg_in_ready) || (cfg_out_valid && cfg_out_ready) || |(tx_valid & {16{tx_ready}});
  endfunction

  // assert the core reset a given time before the next edge and follow the edges
  task automatic core_reset_before_edge(input int offset, input string name);
    int low_from = -1;
    int early_transfers = 0;
    #(edge_time + CORE_PERIOD - offset - $realtime);
    core_rst_n = 0;
    $display("%0t %s: core_rst_n falls %0d ps before an edge, cfg_in_ready %b cfg_out_valid %b tx_valid %h",
             $realtime, name, offset, cfg_in_ready, cfg_out_valid, tx_valid);
    cfg_out_ready = 1;

    // edge k is the k-th edge after the fall; the sample at edge k+1 shows the value after edge k
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge core_clk);
      if (low_from < 0 && ports_low())
        low_from = edge_number - 1;
      if (edge_number < 4 && handshake_seen())
        early_transfers++;
      if (edge_number >= 4 && !ports_low())
        fail($sformatf("%s: handshake output high before edge %0d of the reset", name, edge_number));
      if (edge_number >= 4 && handshake_seen())
        fail($sformatf("%s: transfer completed at edge %0d of the reset", name, edge_number));
    end
    $display("%0t %s: handshake outputs low from edge %0d after the fall, transfers at edges 1 to 3: %0d",
             $realtime, name, low_from, early_transfers);
    if (low_from < 0 || low_from > 3)
      fail($sformatf("%s: handshake outputs not low from edge 3", name));

    // release away from an edge
    #($urandom_range(100, 800));
    core_rst_n = 1;
    cfg_in_valid <= 0;
  endtask

  // stop just after an edge that leaves cfg_in_ready high
  task automatic wait_for_ready();
    int cycles = 0;
    do begin
      @(posedge core_clk);
      #1;
      cycles++;
    end while (cfg_in_ready !== 1'b1 && cycles < 500);
    if (cfg_in_ready !== 1'b1)
      fail("cfg_in_ready stays low");
  endtask

  // wait for TX transfers after a reset or realignment
  task automatic wait_for_traffic(input int limit);
    int unsigned count_start = total_transfers;
    int cycles = 0;
    while (total_transfers < count_start + 64 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (total_transfers < count_start + 64)
      fail($sformatf("no TX traffic %0d cycles after realignment", limit));
    else
      $display("%0t TX traffic again after %0d cycles", $realtime, cycles);
  endtask

  // wait for a lane down and check how long it took
  task automatic expect_lane_down(input int lane, input realtime last_edge);
    realtime limit = last_edge + DOWN_BOUND * CORE_PERIOD;
    while (lane_down[lane] !== 1'b1 && $realtime < limit + CORE_PERIOD)
      @(posedge core_clk);
    if (lane_down[lane] !== 1'b1) begin
      fail($sformatf("lane %0d not down %0d cycles after its last clock edge", lane, DOWN_BOUND));
    end else begin
      real cycles = ($realtime - last_edge) / CORE_PERIOD;
      $display("%0t lane %0d down %.1f cycles after its last clock edge", $realtime, lane, cycles);
      if ($realtime > limit)
        fail($sformatf("lane %0d down late, %.1f cycles", lane, cycles));
    end
  endtask

  initial begin
    static int seed = 1;
    static string scenario = "throughput";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scenario=%s", scenario));
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 10);
    $display("scenario %s, seed %0d", scenario, seed);

    // nominal lane rate, random clock and gap phases
    for (int lane = 0; lane < 16; lane++) begin
      lane_period[lane] = 1000.0;
      lane_start[lane] = $urandom_range(999);
      lane_gap_phase[lane] = $urandom_range(64);
    end
    tx_gap_phase = $urandom_range(64);
    void'($value$plusargs("eieos=%d", eieos_interval));
    void'($value$plusargs("preamble=%d", preamble_blocks));

    case (scenario)

      // every RX word, TX ready 8 of 9 core cycles
      "throughput": begin
        int unsigned count_start;
        int unsigned forwarded;
        start_link();
        wait_for_link(3000);
        watch_underrun = 1;
        wait_cycles(300);
        count_start = total_transfers;
        wait_cycles(1125);
        forwarded = total_transfers - count_start;
        $display("%0t FIGURE forwarded_words_per_us %0d", $realtime, forwarded);
        if (forwarded < 15900)
          fail($sformatf("%0d words forwarded in 1 us, below 15900", forwarded));
        check_counters(0);
      end

      // 1-in-65 gaps on RX and on TX ready
      "gaps": begin
        rx_gaps = 1;
        tx_gaps = 1;
        start_link();
        wait_for_link(3000);
        watch_underrun = 1;
        for (int step = 1; step <= 10; step++) begin
          wait_cycles(1000);
          $display("%0t %0d words forwarded, %0d underruns, %0d lost", $realtime, total_transfers, total_underruns, total_lost);
        end
        check_counters(0);
      end

      // RX at -600 ppm against a TX PHY at 1.0 GHz, both with gaps
      "rate": begin
        for (int lane = 0; lane < 16; lane++)
          lane_period[lane] = 1000.6;
        rx_gaps = 1;
        tx_gaps = 1;
        start_link();
        wait_for_link(3000);
        watch_underrun = 1;
        // 60 intervals drift 9 words at 600 ppm, so the set point holds only if SKP words are added
        for (int interval = 1; interval <= 60; interval++) begin
          wait_cycles(290);
          if (interval % 10 == 0)
            $display("%0t about %0d SKP intervals, %0d words forwarded, %0d underruns", $realtime, interval, total_transfers, total_underruns);
        end
        check_counters(0);
      end

      // all four lane clocks of the first partition stop
      "stop": begin
        realtime last_edge[4];
        logic [31:0] status;
        automatic int cycles = 0;
        rx_gaps = 1;
        tx_gaps = 1;
        if (!$test$plusargs("eieos="))
          eieos_interval = 32;
        start_link();
        wait_for_link(3000);
        wait_cycles(300);
        strict_order = 0;
        $display("%0t stop lanes 0 to 3", $realtime);
        for (int lane = 0; lane < 4; lane++) begin
          #($urandom_range(300));
          lane_stopped[lane] = 1;
        end
        #(2000);
        last_edge[0] = gen_lane[0].u_source.last_edge;
        last_edge[1] = gen_lane[1].u_source.last_edge;
        last_edge[2] = gen_lane[2].u_source.last_edge;
        last_edge[3] = gen_lane[3].u_source.last_edge;
        fork
          expect_lane_down(0, last_edge[0]);
          expect_lane_down(1, last_edge[1]);
          expect_lane_down(2, last_edge[2]);
          expect_lane_down(3, last_edge[3]);
        join
        if (lane_down[15:4] !== '0)
          fail($sformatf("running lanes reported down: %h", lane_down));

        // lock must drop and every TX lane go quiet
        while (tx_valid !== '0 && cycles < 16) begin
          @(posedge core_clk);
          cycles++;
        end
        if (tx_valid !== '0)
          fail("tx_valid still high 16 cycles after the lanes went down");
        else
          $display("%0t every tx_valid low %0d cycles after the last lane down", $realtime, cycles);
        read_register(16'h1001, status);
        $display("%0t LINK_STATUS %h", $realtime, status);
        if (status[0] !== 1'b0 || status[31:16] !== 16'h000F)
          fail($sformatf("LINK_STATUS %h, expected lock 0 and lanes 0 to 3 down", status));

        // the other lanes keep draining while the quad is stopped
        for (int step = 0; step < 300; step++) begin
          @(posedge core_clk);
          if (tx_valid !== '0)
            fail("tx_valid high while four lanes are down");
        end
        $display("%0t restart lanes 0 to 3", $realtime);
        for (int lane = 0; lane < 4; lane++)
          lane_stopped[lane] = 0;
        wait_cycles(40);
        if (lane_down !== '0)
          fail($sformatf("lanes still down 40 cycles after their clocks returned: %h", lane_down));
        read_register(16'h1001, status);
        $display("%0t LINK_STATUS %h", $realtime, status);
      end

      // core reset asserted 100 ps before an edge with handshakes in flight
      "reset": begin
        logic [31:0] value;
        automatic int cycles = 0;
        rx_gaps = 1;
        tx_gaps = 1;
        if (!$test$plusargs("eieos="))
          eieos_interval = 16;
        start_link();
        wait_for_link(3000);
        wait_cycles(100);
        strict_order = 0;
        watch_edges = 1;

        // a response waits on cfg_out while TX runs
        cfg_out_ready = 0;
        tag = (tag + 1) % 16;
        cfg_send({4'h1, tag[3:0], 8'h00, 16'h1000});
        while (cfg_out_valid !== 1'b1 && cycles < 100) begin
          @(posedge core_clk);
          cycles++;
        end
        if (cfg_out_valid !== 1'b1)
          fail("no response waiting on cfg_out");
        #1;
        core_reset_before_edge(100, "response waiting");
        restart_checks();
        wait_for_traffic(4000);

        // a request offered to an idle engine while TX runs
        wait_for_ready();
        tag = (tag + 1) % 16;
        cfg_in_data = {4'h1, tag[3:0], 8'h00, 16'h1000};
        cfg_in_valid = 1;
        core_reset_before_edge(100, "request offered");
        restart_checks();
        wait_for_traffic(4000);

        // the data word of a write offered
        cfg_send({4'h2, 4'h3, 8'h00, 16'h1007});
        wait_for_ready();
        cfg_in_data = 32'h1234_5678;
        cfg_in_valid = 1;
        core_reset_before_edge(100, "write data offered");
        restart_checks();
        wait_for_traffic(4000);

        // a request at a random point of the cycle
        for (int trial = 0; trial < 3; trial++) begin
          automatic int offset = $urandom_range(5, 880);
          wait_for_ready();
          cfg_in_data = {4'h2, 4'h0, 8'h00, 16'h1007};
          cfg_in_valid = 1;
          core_reset_before_edge(offset, "write offered");
          restart_checks();
          wait_for_traffic(4000);
        end

        // first access after the reset
        read_register(16'h1000, value);
        if (value !== 32'h5052_5401)
          fail($sformatf("ID reads %h after the reset", value));
        watch_edges = 0;
      end

      // Every clock at its nominal rate. The TX staging fill starts at the set
      // point and moves by about one word, so no SKP word may be added.
      "nominal_rate": begin
        logic [31:0] value;
        start_link();
        wait_for_link(3000);
        watch_underrun = 1;
        wait_cycles(3000);
        read_register(16'h1003, value);
        $display("%0t SKP_ADDED %0d after about 10 SKP intervals at 0 ppm", $realtime, value[15:0]);
        if (value[15:0] != 0)
          fail($sformatf("SKP_ADDED reads %0d with every clock at its nominal rate", value[15:0]));
        check_counters(0);
      end

      default: fail({"unknown scenario ", scenario});
    endcase

    finish({"top ", scenario});
  end
