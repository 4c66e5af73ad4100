// Lane scrambler
module scrambler
  import retimer_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 locked,
  input  logic                 word_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_BITS-1:0] word,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]          stage_data,
  output logic [1:0]           stage_sync
);

  localparam logic [LFSR_BITS-1:0] SEED = lane_seed(LANE);

  logic [LFSR_BITS-1:0] state;
  logic [LFSR_BITS-1:0] state_next;
  logic [1:0]           block_word;
  logic [1:0]           word_index;
  logic                 ordered_set_start;
  logic                 scramble;

  // choose the rule from the word tags
  assign word_index = word[BIT_BLOCK_START] ? 2'd0 : block_word + 2'd1;
  assign ordered_set_start = word[BIT_BLOCK_START] && (word[SYNC_LSB +: 2] == SYNC_ORDERED_SET);
  assign scramble = word[BIT_LOCK] && !word[BIT_OS_SKP] && !word[BIT_OS_EIEOS] && !ordered_set_start;

  always_comb begin
    if (!word[BIT_LOCK]) begin
      state_next = SEED;
    end else if (word[BIT_OS_SKP]) begin
      state_next = state;
    end else if (word[BIT_OS_EIEOS] && (word_index == 2'd3)) begin
      state_next = SEED;
    end else begin
      state_next = lfsr_next(state);
    end
  end

  // advance per forwarded word
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      state <= SEED;
      block_word <= '0;
    end else if (word_valid) begin
      state <= state_next;
      block_word <= word_index;
    end
  end

  // stage register, header only on block starts
  always_ff @(posedge clk) begin
    stage_data <= scramble ? (word[31:0] ^ lfsr_key(state)) : word[31:0];
    stage_sync <= word[BIT_BLOCK_START] ? word[SYNC_LSB +: 2] : 2'b00;
  end

endmodule
