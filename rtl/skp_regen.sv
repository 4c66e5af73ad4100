// SKP regeneration
module skp_regen
  import retimer_pkg::*;
#(
  parameter int REFERENCE_LANE = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          locked,
  input  logic                          tx_enable,
  input  logic                          read_valid,
  input  logic [LANES-1:0][WORD_BITS-1:0] read_words,
  input  logic [LANES-1:0][3:0]         fifo_count,
  input  logic [LANES-1:0]              room_four,
  output logic [LANES-1:0][WORD_BITS-1:0] forward_words,
  output logic                          forward_valid,
  output logic                          skid_valid,
  output logic                          stage_valid,
  output logic                          skp_add,
  output logic                          skp_remove
);

  localparam int ADD_LEVEL = SET_POINT - 1;
  localparam int REMOVE_LEVEL = SET_POINT + 3;
  localparam int MAX_ADD_WORDS = 4;

  logic [WORD_BITS-1:0]                 reference;
  logic [WORD_BITS-1:0]                 inserted_word;
  logic [LANES-1:0][WORD_BITS-1:0]      skid_words;
  logic [QUADS-1:0][3:0]                band_fill;
  logic [3:0]                           fill;
  logic [3:0]                           min_fill;
  logic [3:0]                           min_fill_next;
  logic [2:0]                           block_words;
  logic [2:0]                           block_words_next;
  logic                                 decided;
  logic                                 decided_next;
  logic                                 end_word;
  logic                                 middle_word;
  logic                                 decision;
  logic                                 add_allowed;
  logic                                 remove_allowed;
  logic                                 skid_valid_next;
  logic [3:0]                           ramp_count;
  logic                                 fill_current;

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c, input logic [3:0] d);
    logic [3:0] low_ab;
    logic [3:0] low_cd;
    low_ab = (a < b) ? a : b;
    low_cd = (c < d) ? c : d;
    min4 = (low_ab < low_cd) ? low_ab : low_cd;
  endfunction

  // take the minimum staging fill over two stages
  always_ff @(posedge clk) begin
    for (int band = 0; band < QUADS; band++) begin
      band_fill[band] <= min4(fifo_count[4 * band], fifo_count[4 * band + 1], fifo_count[4 * band + 2], fifo_count[4 * band + 3]);
    end
    fill <= min4(band_fill[0], band_fill[1], band_fill[2], band_fill[3]);
  end

  // Staging still fills from the read pipeline for a few cycles after the
  // first transfer, and the fill lags the staging counts by two registers.
  // Track it only from the sixteenth cycle with TX running, and hold the
  // lowest fill at all ones until then, or the start-up ramp reads as a low
  // fill and adds a SKP word at 0 ppm. Do the same after a removal, whose
  // bubble would otherwise read as a low fill and stop the next removal.
  always_ff @(posedge clk) begin
    if (reset || !tx_enable || skp_remove) begin
      ramp_count <= '0;
    end else if (!fill_current) begin
      ramp_count <= ramp_count + 4'd1;
    end
  end

  assign fill_current = &ramp_count;

  // Take SKP positions from a lane near mid-height. While locked every lane
  // carries the same tags, and a mismatch drops lock.
  assign reference = read_words[REFERENCE_LANE];
  assign end_word = reference[BIT_OS_SKP] && reference[BIT_SKP_END];
  assign middle_word = reference[BIT_OS_SKP] && !reference[BIT_BLOCK_START] && !reference[BIT_SKP_END];

  // add before SKP_END, remove the second SKP word
  assign skp_add = read_valid && end_word && add_allowed;
  assign skp_remove = read_valid && middle_word && remove_allowed;
  assign decision = skp_remove || (read_valid && end_word && !decided && tx_enable);

  // track the SKP block and the lowest fill since the last decision
  always_comb begin
    block_words_next = block_words;
    decided_next = decided || decision;
    if (read_valid) begin
      if (reference[BIT_BLOCK_START]) begin
        block_words_next = 3'd1;
        decided_next = 1'b0;
      end else if (block_words != 3'd7) begin
        block_words_next = block_words + 3'd1;
      end
    end

    if (!fill_current) begin
      min_fill_next = '1;
    end else if (decision) begin
      min_fill_next = fill;
    end else begin
      min_fill_next = (fill < min_fill) ? fill : min_fill;
    end
  end

  assign skid_valid_next = skp_add || (skid_valid && read_valid && !skp_remove);

  // Register the add and remove conditions for the next read word, so that
  // the select lines into every lane start at a register.
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      block_words <= '0;
      decided <= 1'b0;
      min_fill <= '0;
      add_allowed <= 1'b0;
      remove_allowed <= 1'b0;
    end else begin
      block_words <= block_words_next;
      decided <= decided_next;
      min_fill <= min_fill_next;
      add_allowed <= fill_current && !decided_next && (min_fill_next <= 4'(ADD_LEVEL)) && (block_words_next <= 3'(MAX_ADD_WORDS)) && !skid_valid_next && (&room_four);
      remove_allowed <= fill_current && !decided_next && (min_fill_next >= 4'(REMOVE_LEVEL)) && (block_words_next == 3'd1);
    end
  end

  // SKP word emitted ahead of SKP_END
  always_comb begin
    inserted_word = '0;
    inserted_word[31:0] = WORD_SKP;
    inserted_word[BIT_OS_SKP] = 1'b1;
    inserted_word[BIT_LOCK] = 1'b1;
  end

  // select the word forwarded on every lane
  always_comb begin
    if (skp_add) begin
      forward_words = {LANES{inserted_word}};
      forward_valid = 1'b1;
    end else if (skid_valid) begin
      forward_words = skid_words;
      forward_valid = 1'b1;
    end else begin
      forward_words = read_words;
      forward_valid = read_valid && !skp_remove;
    end
  end

  // The skid holds one word after an add and drains at the next bubble.
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      skid_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      stage_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skp_add || (skid_valid && read_valid)) begin
      skid_words <= read_words;
    end
  end

  // check forwarded SKP blocks stay 8 to 24 symbols
  logic [WORD_BITS-1:0] forward_reference;
  logic [2:0]           skp_words;

  assign forward_reference = forward_words[REFERENCE_LANE];

  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      skp_words <= '0;
    end else if (forward_valid) begin
      if (forward_reference[BIT_BLOCK_START]) begin
        skp_words <= 3'(forward_reference[BIT_OS_SKP]);
      end else if (forward_reference[BIT_OS_SKP] && (skp_words != 3'd7)) begin
        skp_words <= skp_words + 3'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (locked !== 1'b1))
    ($past(1'b1, 16) && forward_valid && forward_reference[BIT_OS_SKP] && forward_reference[BIT_SKP_END] && forward_reference[BIT_LOCK]) |-> ((skp_words >= 3'd1) && (skp_words <= 3'd5)));

endmodule
