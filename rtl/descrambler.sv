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
  output logic [31:0] descrambled
);

  logic [22:0] state_reg;
  logic        scrambled_block_reg;
  logic [31:0] key;
  logic [22:0] advanced;
  logic        start_scrambled;
  logic        scramble;
  logic        load_seed;

  // derive the key and the next state from the state alone
  assign key = lfsr_key(state_reg);
  assign advanced = lfsr_next(state_reg);

  // find which words are scrambled
  assign start_scrambled = (sync == SYNC_DATA) || ((sync == SYNC_ORDERED_SET) && (data[7:0] != SYMBOL_SKP) && (data[7:0] != SYMBOL_EIEOS));
  assign scramble = locked && (block_start ? (sync == SYNC_DATA) : scrambled_block_reg);

  assign descrambled = data ^ (key & {32{scramble}});

  // remember whether later words of the block are scrambled
  always_ff @(posedge clk) begin
    if (valid && block_start) begin
      scrambled_block_reg <= start_scrambled;
    end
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
