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
  logic                 fts_block;
  logic                 ordered_set_start;
  logic                 fts_start;
  logic                 plain_set;
  logic                 balance_word;
  logic [1:0]           balance;
  logic [3:0]           scramble;
  logic [31:0]          key;

  // choose the rule from the word tags
  assign word_index = word[BIT_BLOCK_START] ? 2'd0 : block_word + 2'd1;
  assign ordered_set_start = word[BIT_BLOCK_START] && (word[SYNC_LSB +: 2] == SYNC_ORDERED_SET);

  // An FTS has no tag, so its type comes from symbol 0 of its first word.
  assign fts_start = ordered_set_start && (word[7:0] == SYMBOL_FTS);
  assign plain_set = word[BIT_OS_SKP] || word[BIT_OS_EIEOS] || word[BIT_OS_EIOS] || word[BIT_OS_SDS]
                     || fts_start || (!word[BIT_BLOCK_START] && fts_block);

  // find DC-balance symbols 14 and 15 by their descrambled value
  assign balance_word = word_index == 2'd3;

  for (genvar i = 0; i < 2; i++) begin : gen_balance
    logic [7:0] symbol;
    logic       ts1_balance;
    logic       ts2_balance;

    assign symbol = word[16 + 8 * i +: 8];
    assign ts1_balance = (symbol == SYMBOL_TS1_BALANCE_LOW) || (symbol == SYMBOL_TS1_BALANCE_HIGH);
    assign ts2_balance = (symbol == SYMBOL_TS2_BALANCE_LOW) || (symbol == SYMBOL_TS2_BALANCE_HIGH);
    assign balance[i] = balance_word && ((word[BIT_OS_TS1] && ts1_balance) || (word[BIT_OS_TS2] && ts2_balance));
  end

  // choose the scrambled symbols
  always_comb begin
    if (!word[BIT_LOCK] || plain_set) begin
      scramble = 4'b0000;
    end else if (ordered_set_start) begin
      scramble = 4'b1110;
    end else begin
      scramble = {~balance, 2'b11};
    end
  end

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
      fts_block <= 1'b0;
    end else if (word_valid) begin
      state <= state_next;
      block_word <= word_index;
      if (word[BIT_BLOCK_START]) begin
        fts_block <= fts_start;
      end
    end
  end

  // stage register, header only on block starts
  assign key = lfsr_key(state);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      stage_data[8 * i +: 8] <= word[8 * i +: 8] ^ (key[8 * i +: 8] & {8{scramble[i]}});
    end
    stage_sync <= word[BIT_BLOCK_START] ? word[SYNC_LSB +: 2] : 2'b00;
  end

endmodule
