// Lane down detection
module lane_down
  import retimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_done_n,
  input  logic link_active,
  input  logic pointer_changed,
  output logic follow,
  output logic follow_reset,
  output logic lane_down
);

  logic       reset_done_sync;
  logic       reset_down;
  logic       reset_down_reg;
  logic [3:0] idle_count_reg;
  logic       watchdog_down_reg;
  logic       restart_down_reg;
  logic       lane_down_reg;

  sync_cell u_sync_reset_done (
    .clk(clk),
    .d(reset_done_n),
    .q(reset_done_sync)
  );

  assign reset_down = !reset_done_sync;

  // count cycles without a write while the link runs
  always_ff @(posedge clk) begin
    if (reset || pointer_changed || !link_active) begin
      idle_count_reg <= '0;
    end else if (idle_count_reg != 4'(WATCHDOG_CYCLES)) begin
      idle_count_reg <= idle_count_reg + 4'd1;
    end
  end

  // hold the watchdog down until the pointer moves again
  always_ff @(posedge clk) begin
    if (reset || pointer_changed) begin
      watchdog_down_reg <= 1'b0;
    end else if (link_active && (idle_count_reg == 4'(WATCHDOG_CYCLES - 1))) begin
      watchdog_down_reg <= 1'b1;
    end
  end

  // Hold the lane down from its reset until its first write after the reset's
  // follow ends. Only the lane reset sets it and only that write clears it, so
  // a core reset leaves it as it is.
  always_ff @(posedge clk) begin
    if (reset_down) begin
      restart_down_reg <= 1'b1;
    end else if (pointer_changed && !follow_reset) begin
      restart_down_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_down_reg <= 1'b1;
      lane_down_reg <= 1'b1;
    end else begin
      reset_down_reg <= reset_down;
      lane_down_reg <= reset_down || watchdog_down_reg || restart_down_reg;
    end
  end

  // Follow the writer for one more cycle after the reset clears, because the
  // pointer reset and the end of the lane reset can show in the same cycle.
  assign follow_reset = reset || reset_down || reset_down_reg;
  assign follow = follow_reset || watchdog_down_reg || restart_down_reg;
  assign lane_down = lane_down_reg;

endmodule
