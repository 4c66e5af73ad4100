// Lane descrambler
module descrambler
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic [22:0] seed,
  input  logic [31:0] data,
  input  logic [1:0]  sync,
  input  logic        valid,
  input  logic        locked,
  input  logic        lock,
  input  logic        block_start,
  input  logic [2:0]  position,
  input  logic        skp_block,
  input  logic        eieos_block,
  input  logic        ts1_block,
  input  logic        ts2_block,
  output logic [31:0] descrambled
);

  logic [22:0] state_reg;
  logic        scrambled_block_reg;
  logic [31:0] key;
  logic [22:0] advanced;
  logic [7:0]  symbol;
  logic        data_start;
  logic        scrambled_set_start;
  logic        plain_start;
  logic        balance_word;
  logic [1:0]  balance;
  logic [3:0]  scramble;
  logic        load_seed;

  // derive the key and the next state from the state alone
  assign key = lfsr_key(state_reg);
  assign advanced = lfsr_next(state_reg);

  // classify the block by its first symbol
  assign symbol = data[7:0];
  assign data_start = sync == SYNC_DATA;
  assign plain_start = (symbol == SYMBOL_SKP) || (symbol == SYMBOL_EIEOS) || (symbol == SYMBOL_EIOS)
                       || (symbol == SYMBOL_SDS) || (symbol == SYMBOL_FTS);
  assign scrambled_set_start = (sync == SYNC_ORDERED_SET) && !plain_start;

  always_ff @(posedge clk) begin
    if (valid && block_start) begin
      scrambled_block_reg <= data_start || scrambled_set_start;
    end
  end

  // find DC-balance symbols 14 and 15 of a TS1 or TS2 by their received value
  assign balance_word = position == 3'd3;

  for (genvar i = 0; i < 2; i++) begin : gen_balance
    logic [7:0] received;
    logic       ts1_balance;
    logic       ts2_balance;

    assign received = data[16 + 8 * i +: 8];
    assign ts1_balance = (received == SYMBOL_TS1_BALANCE_LOW) || (received == SYMBOL_TS1_BALANCE_HIGH);
    assign ts2_balance = (received == SYMBOL_TS2_BALANCE_LOW) || (received == SYMBOL_TS2_BALANCE_HIGH);
    assign balance[i] = balance_word && ((ts1_block && ts1_balance) || (ts2_block && ts2_balance));
  end

  // choose the scrambled symbols
  always_comb begin
    if (!locked) begin
      scramble = 4'b0000;
    end else if (block_start) begin
      scramble = {{3{data_start || scrambled_set_start}}, data_start};
    end else if (scrambled_block_reg) begin
      scramble = {~balance, 2'b11};
    end else begin
      scramble = 4'b0000;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_symbol
    assign descrambled[8 * i +: 8] = data[8 * i +: 8] ^ (key[8 * i +: 8] & {8{scramble[i]}});
  end

  // reseed while unlocked and after each EIEOS, hold through SKP
  assign load_seed = !(locked && lock) || (eieos_block && (position == 3'd3));

  always_ff @(posedge clk) begin
    if (valid) begin
      if (load_seed) begin
        state_reg <= seed;
      end else if (!skp_block) begin
        state_reg <= advanced;
      end
    end
  end

endmodule
