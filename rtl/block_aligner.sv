// Block aligner
module block_aligner
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] data,
  input  logic [1:0]  sync,
  input  logic        valid,
  output logic        locked,
  output logic        block_start,
  output logic [2:0]  position,
  output logic        skp_block,
  output logic        lock,
  output logic        lock_lost,
  output logic        sync_err,
  output logic        skp_overrun
);

  localparam logic [2:0] LAST_POSITION = 3'd3;
  localparam logic [2:0] LAST_SKP_POSITION = 3'd5;

  logic       locked_reg;
  logic [2:0] position_reg;
  logic       skp_block_reg;
  logic       confirm_reg;
  logic       previous_ones_reg;

  logic       zeros_word;
  logic       ones_word;
  logic       acquire;
  logic       confirm_fail;
  logic       header_valid;
  logic       skp_start;
  logic       skp_end_symbol;
  logic       block_end;

  // decode the word
  assign zeros_word = data == WORD_EIEOS_ZEROS;
  assign ones_word = data == WORD_EIEOS_ONES;
  assign header_valid = (sync == SYNC_DATA) || (sync == SYNC_ORDERED_SET);
  assign skp_start = (sync == SYNC_ORDERED_SET) && (data[7:0] == SYMBOL_SKP);
  assign skp_end_symbol = (data[7:0] == SYMBOL_SKP_END) || (data[7:0] == SYMBOL_SKP_END_CTL);

  // search for the first word of an EIEOS
  assign acquire = !locked_reg && zeros_word && (sync == SYNC_ORDERED_SET) && !previous_ones_reg;

  // confirm on words 2 to 4 of that EIEOS, ones at odd positions
  assign confirm_fail = confirm_reg && !(position_reg[0] ? ones_word : zeros_word);

  // track the block
  assign block_start = locked_reg ? (position_reg == 3'd0) : acquire;
  assign position = locked_reg ? position_reg : 3'd0;
  assign skp_block = locked_reg && ((position_reg == 3'd0) ? skp_start : skp_block_reg);

  // check the header and the SKP length
  assign sync_err = locked_reg && (position_reg == 3'd0) && !header_valid;
  assign skp_overrun = locked_reg && skp_block_reg && (position_reg == LAST_SKP_POSITION) && !skp_end_symbol;
  assign lock_lost = sync_err || skp_overrun || confirm_fail;
  assign lock = (locked_reg || acquire) && !lock_lost;

  // find the last word of the block
  assign block_end = skp_block ? skp_end_symbol : (position_reg == LAST_POSITION);

  // advance on every valid word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked_reg <= 1'b0;
      position_reg <= 3'd0;
      skp_block_reg <= 1'b0;
      confirm_reg <= 1'b0;
      previous_ones_reg <= 1'b0;
    end else if (valid) begin
      previous_ones_reg <= ones_word;
      if (!locked_reg) begin
        locked_reg <= acquire;
        position_reg <= acquire ? 3'd1 : 3'd0;
        skp_block_reg <= 1'b0;
        confirm_reg <= acquire;
      end else if (lock_lost) begin
        locked_reg <= 1'b0;
        position_reg <= 3'd0;
        skp_block_reg <= 1'b0;
        confirm_reg <= 1'b0;
      end else if (block_end) begin
        position_reg <= 3'd0;
        confirm_reg <= 1'b0;
      end else begin
        position_reg <= position_reg + 3'd1;
        skp_block_reg <= skp_block;
      end
    end
  end

  assign locked = locked_reg;

endmodule
