// Retimer shared definitions
package retimer_pkg;

  // lane word layout
  localparam int WORD_BITS = 46;
  localparam int DATA_LSB = 0;
  localparam int SYNC_LSB = 32;
  localparam int BIT_BLOCK_START = 34;
  localparam int BIT_OS_SKP = 35;
  localparam int BIT_OS_EIEOS = 36;
  localparam int BIT_OS_EIOS = 37;
  localparam int BIT_OS_SDS = 38;
  localparam int BIT_OS_TS1 = 39;
  localparam int BIT_OS_TS2 = 40;
  localparam int BIT_SKP_END = 41;
  localparam int BIT_SYNC_ERR = 42;
  localparam int BIT_SKP_ERR = 43;
  localparam int BIT_LOCK = 44;
  localparam int BIT_LOCK_LOST = 45;

  // sync headers
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_ORDERED_SET = 2'b01;

  // ordered-set symbols
  localparam logic [7:0] SYMBOL_SKP = 8'hAA;
  localparam logic [7:0] SYMBOL_SKP_END = 8'hE1;
  localparam logic [7:0] SYMBOL_SKP_END_CTL = 8'h78;
  localparam logic [7:0] SYMBOL_EIEOS = 8'h00;
  localparam logic [7:0] SYMBOL_EIOS = 8'h66;
  localparam logic [7:0] SYMBOL_SDS = 8'hE1;
  localparam logic [7:0] SYMBOL_TS1 = 8'h1E;
  localparam logic [7:0] SYMBOL_TS2 = 8'h2D;
  localparam logic [7:0] SYMBOL_FTS = 8'h55;
  localparam logic [31:0] WORD_SKP = 32'hAAAA_AAAA;

  // EIEOS words at 32.0 GT/s, zeros first
  localparam logic [31:0] WORD_EIEOS_ZEROS = 32'h0000_0000;
  localparam logic [31:0] WORD_EIEOS_ONES = 32'hFFFF_FFFF;

  // DC-balance symbols, symbols 14 and 15 of TS1 and TS2
  localparam logic [7:0] SYMBOL_TS1_BALANCE_LOW = 8'h20;
  localparam logic [7:0] SYMBOL_TS1_BALANCE_HIGH = 8'hDF;
  localparam logic [7:0] SYMBOL_TS2_BALANCE_LOW = 8'h08;
  localparam logic [7:0] SYMBOL_TS2_BALANCE_HIGH = 8'hF7;

  // sizes
  localparam int LANES = 16;
  localparam int QUADS = 4;
  localparam int DESKEW_DEPTH = 32;
  localparam int STAGING_DEPTH = 12;
  localparam int SET_POINT = 2;
  localparam int WATCHDOG_CYCLES = 8;
  localparam int QUAD_SCAN_CHAINS = 28;
  localparam int TOP_SCAN_CHAINS = 52;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + QUADS * QUAD_SCAN_CHAINS;
  localparam int PASS_BITS = 576;

  // scrambler polynomial X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1
  localparam int LFSR_BITS = 23;

  // Galois taps, bits 2, 5, 8, 16 and 21
  localparam logic [22:0] LFSR_TAPS = 23'h21_0124;

  function automatic logic [22:0] lane_seed(input int index);
    case (index % 8)
      0: lane_seed = 23'h1DBFBC;
      1: lane_seed = 23'h0607BB;
      2: lane_seed = 23'h1EC760;
      3: lane_seed = 23'h18C0DB;
      4: lane_seed = 23'h010F12;
      5: lane_seed = 23'h19CFC9;
      6: lane_seed = 23'h0277CE;
      default: lane_seed = 23'h1BB807;
    endcase
  endfunction

  // shift the register by one bit
  function automatic logic [22:0] lfsr_shift(input logic [22:0] state);
    lfsr_shift = {state[21:0], state[22]} ^ (LFSR_TAPS & {23{state[22]}});
  endfunction

  // advance the LFSR by 32 bits, returning the key stream
  function automatic logic [31:0] lfsr_key(input logic [22:0] state);
    logic [22:0] s;
    s = state;
    for (int i = 0; i < 32; i++) begin
      lfsr_key[i] = s[22];
      s = lfsr_shift(s);
    end
  endfunction

  function automatic logic [22:0] lfsr_next(input logic [22:0] state);
    logic [22:0] s;
    s = state;
    for (int i = 0; i < 32; i++) begin
      s = lfsr_shift(s);
    end
    lfsr_next = s;
  endfunction

endpackage
