// Lane error counters
module lane_counters
  import retimer_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_valid,
  input  logic                 overflow,
  input  logic                 lane_down,
  input  logic                 clear_sync_errors,
  input  logic                 clear_skp_errors,
  input  logic                 clear_lock_losses,
  input  logic                 clear_overflows,
  input  logic                 clear_overflow_seen,
  output logic [15:0]          sync_errors,
  output logic [15:0]          skp_errors,
  output logic [15:0]          lock_losses,
  output logic [15:0]          overflows,
  output logic                 block_lock,
  output logic                 overflow_seen
);

  logic [15:0] sync_errors_reg;
  logic [15:0] skp_errors_reg;
  logic [15:0] lock_losses_reg;
  logic [15:0] overflows_reg;
  logic        block_lock_reg;
  logic        overflow_seen_reg;

  // clear first, then count, and stop at the top
  function automatic logic [15:0] count_next(input logic [15:0] count, input logic clear, input logic increment);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    return (increment && (base != 16'hFFFF)) ? base + 16'd1 : base;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_errors_reg <= '0;
      skp_errors_reg <= '0;
      lock_losses_reg <= '0;
      overflows_reg <= '0;
    end else begin
      sync_errors_reg <= count_next(sync_errors_reg, clear_sync_errors, word_valid && word[BIT_SYNC_ERR]);
      skp_errors_reg <= count_next(skp_errors_reg, clear_skp_errors, word_valid && word[BIT_SKP_ERR]);
      lock_losses_reg <= count_next(lock_losses_reg, clear_lock_losses, word_valid && word[BIT_LOCK_LOST]);
      overflows_reg <= count_next(overflows_reg, clear_overflows, overflow);
    end
  end

  // lock of the last word read
  always_ff @(posedge clk) begin
    if (reset || lane_down) begin
      block_lock_reg <= 1'b0;
    end else if (word_valid) begin
      block_lock_reg <= word[BIT_LOCK];
    end
  end

  // a new overflow wins over the clear on read
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_seen_reg <= 1'b0;
    end else if (overflow) begin
      overflow_seen_reg <= 1'b1;
    end else if (clear_overflow_seen) begin
      overflow_seen_reg <= 1'b0;
    end
  end

  assign sync_errors = sync_errors_reg;
  assign skp_errors = skp_errors_reg;
  assign lock_losses = lock_losses_reg;
  assign overflows = overflows_reg;
  assign block_lock = block_lock_reg;
  assign overflow_seen = overflow_seen_reg;

endmodule
