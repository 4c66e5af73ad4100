// White-box probe of the retimer testbench
module white_box_probe;
  timeunit 1ps;
  timeprecision 1ps;

  import retimer_pkg::*;

  // Inject a fault at the partition's hold input of lane 8 (lane 0 of u_quad_2)
  // while the bench raises fault_hold_window. The hold level keeps every lane
  // from writing into a full deskew RAM, so the deskew control's defensive
  // lock drop on such a write can be reached only through a fault. The RAM-full
  // assertions are off meanwhile, because the fault breaks exactly what they check.
  bit fault_applied = 0;

  always @(retimer_tb.fault_hold_window) begin
    if (retimer_tb.fault_hold_window === 1'b1 && !fault_applied) begin
      $assertoff(0, retimer_tb.dut.u_deskew_control);
      force retimer_tb.dut.u_quad_2.lane_hold_0 = 1'b0;
      fault_applied = 1;
      $display("[%0.3f ns] probe: lane_hold_0 of u_quad_2 forced low", $realtime / 1000.0);
    end else if (retimer_tb.fault_hold_window !== 1'b1 && fault_applied) begin
      release retimer_tb.dut.u_quad_2.lane_hold_0;
      $asserton(0, retimer_tb.dut.u_deskew_control);
      fault_applied = 0;
      $display("[%0.3f ns] probe: lane_hold_0 of u_quad_2 released", $realtime / 1000.0);
    end
  end

  // Rate-match decisions against the lowest staging fill
  localparam int ADD_LEVEL = 1;
  localparam int REMOVE_LEVEL = 5;
  localparam int HOLD_CYCLES = 15;

  logic [3:0] fill_history [2];
  logic [3:0] lowest_fill;
  logic [3:0] smallest;
  logic [3:0] fill;
  int settled_edges = 0;
  bit lowest_tracked = 0;
  int decisions = 0;

  // Report a decision and judge it on the lowest fill up to the last cycle
  function automatic void judge(string change, bit allowed);
    decisions++;
    $display("[%0.3f ns] probe: SKP word %s, lowest fill since the last decision %0d", $realtime / 1000.0,
             change, lowest_fill);
    if (!lowest_tracked)
      retimer_tb.fail($sformatf("SKP word %s while the lowest fill is not tracked", change));
    else if (!allowed)
      retimer_tb.fail($sformatf("SKP word %s with the lowest fill since the last decision at %0d", change,
                                lowest_fill));
  endfunction

  // Sample 10 ps before each CORECLK rise, where the tb samples its ports. The
  // fill is the smallest staging count, seen by skp_regen two registers later.
  // It is tracked from the sixteenth cycle with tx_enable set, the first such
  // cycle counted, and from the sixteenth cycle after a removal, its bubble not
  // counted. The tests of one run follow each other, so the test is looked up
  // at every edge.
  string watched = "";

  initial begin
    wait (retimer_tb.configured);
    forever begin
      @(negedge retimer_tb.core_clk);
      #(retimer_tb.core_period / 2.0 - 10.0);
      if (!(retimer_tb.test_name inside {"ppm_fast", "ppm_slow", "skp_fill"})) begin
        watched = "";
        continue;
      end
      if (watched != retimer_tb.test_name) begin
        watched = retimer_tb.test_name;
        $display("probe: rate-match decisions watched in %s", watched);
      end

      // judge a change
      if (retimer_tb.dut.u_skp_regen.skp_add === 1'b1)
        judge("added", lowest_fill <= 4'(ADD_LEVEL));
      if (retimer_tb.dut.u_skp_regen.skp_remove === 1'b1)
        judge("removed", lowest_fill >= 4'(REMOVE_LEVEL));

      // follow the fill of this cycle
      smallest = 4'hF;
      for (int lane = 0; lane < LANES; lane++)
        if (retimer_tb.dut.u_skp_regen.fifo_count[lane] < smallest)
          smallest = retimer_tb.dut.u_skp_regen.fifo_count[lane];
      fill = fill_history[1];
      fill_history[1] = fill_history[0];
      fill_history[0] = smallest;
      lowest_tracked = settled_edges >= HOLD_CYCLES;
      if (!lowest_tracked)
        lowest_fill = 4'hF;
      else if (retimer_tb.dut.u_skp_regen.decision === 1'b1 || fill < lowest_fill)
        lowest_fill = fill;

      // restart the hold-off on a stop or a removal
      if (retimer_tb.dut.u_skp_regen.reset !== 1'b0 || retimer_tb.dut.u_skp_regen.tx_enable !== 1'b1 ||
          retimer_tb.dut.u_skp_regen.skp_remove === 1'b1)
        settled_edges = 0;
      else
        settled_edges++;
    end
  end

  // Lowest staging fill after each start at nominal rates with no skew. It
  // is followed from the sixteenth cycle with tx_enable set and no disruption
  // open in the bench until TX stops or the next disruption opens, because
  // the bench may move the TX phase while the link is still up. It must never
  // fall below SET_POINT, and must stand exactly at SET_POINT once it has been
  // followed for 585 cycles, the period of the crossing, the ready pattern and
  // both gearbox gaps.
  localparam int PERIOD_CYCLES = 585;

  logic [3:0] start_lowest;
  logic [3:0] start_smallest;
  int start_edges = 0;
  bit start_failed = 0;
  string start_watched = "";

  initial begin
    wait (retimer_tb.configured);
    forever begin
      @(negedge retimer_tb.core_clk);
      #(retimer_tb.core_period / 2.0 - 10.0);
      if (!(retimer_tb.test_name inside {"workload", "gaps", "rate_phases", "quick_relock"})) begin
        start_watched = "";
        start_edges = 0;
        continue;
      end
      if (start_watched != retimer_tb.test_name) begin
        start_watched = retimer_tb.test_name;
        start_edges = 0;
        $display("probe: lowest staging fill after each start watched in %s", start_watched);
      end

      // restart at a stop or a disruption
      if (retimer_tb.dut.u_skp_regen.reset !== 1'b0 || retimer_tb.dut.u_skp_regen.tx_enable !== 1'b1 ||
          retimer_tb.resync_allowed) begin
        start_edges = 0;
        start_failed = 0;
        continue;
      end

      // follow the fill of this cycle
      start_edges++;
      if (start_edges <= HOLD_CYCLES)
        continue;
      start_smallest = 4'hF;
      for (int lane = 0; lane < LANES; lane++)
        if (retimer_tb.dut.u_skp_regen.fifo_count[lane] < start_smallest)
          start_smallest = retimer_tb.dut.u_skp_regen.fifo_count[lane];
      if (start_edges == HOLD_CYCLES + 1 || start_smallest < start_lowest)
        start_lowest = start_smallest;

      // judge the lowest fill
      if (start_lowest < 4'(SET_POINT) && !start_failed) begin
        retimer_tb.fail($sformatf("lowest staging fill %0d after a start at nominal rates, below SET_POINT",
                                  start_lowest));
        start_failed = 1;
      end
      if (start_edges == HOLD_CYCLES + PERIOD_CYCLES) begin
        $display("[%0.3f ns] probe: lowest staging fill %0d over %0d cycles after a start", $realtime / 1000.0,
                 start_lowest, PERIOD_CYCLES);
        if (start_lowest != 4'(SET_POINT) && !start_failed) begin
          retimer_tb.fail($sformatf("lowest staging fill %0d over %0d cycles after a start at nominal rates, not SET_POINT",
                                    start_lowest, PERIOD_CYCLES));
          start_failed = 1;
        end
      end
    end
  end
endmodule
