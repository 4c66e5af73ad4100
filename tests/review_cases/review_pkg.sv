// Review case test support
`timescale 1ps / 1fs

package review_pkg;

  // lane words handed to the receiver, by lane
  typedef logic [31:0] word_queue_t[$];
  word_queue_t sent_data[16];
  bit sent_words[16][logic [31:0]];

  int errors = 0;

  // report one failure and count it
  function automatic void fail(input string text);
    errors++;
    $display("%0t FAIL %s", $realtime, text);
  endfunction

  // scrambler seed of a lane
  function automatic logic [22:0] seed_of(input int index);
    case (index % 8)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  // state after one bit: s[0] takes s[22], taps 2, 5, 8, 16 and 21 add s[22]
  function automatic logic [22:0] shift_of(input logic [22:0] state);
    logic [22:0] s;
    s = {state[21:0], state[22]};
    s[2] ^= state[22];
    s[5] ^= state[22];
    s[8] ^= state[22];
    s[16] ^= state[22];
    s[21] ^= state[22];
    return s;
  endfunction

  // key stream for one word, bit 0 first
  function automatic logic [31:0] key_of(input logic [22:0] state);
    logic [22:0] s = state;
    logic [31:0] key;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      key[bit_index] = s[22];
      s = shift_of(s);
    end
    return key;
  endfunction

  // state after one word
  function automatic logic [22:0] step_of(input logic [22:0] state);
    logic [22:0] s = state;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      s = shift_of(s);
    return s;
  endfunction

  // end a test with its verdict
  function automatic void finish(input string name);
    if (errors == 0)
      $display("RESULT %s PASS", name);
    else
      $error("RESULT %s FAIL (%0d errors)", name, errors);
    $finish;
  endfunction

endpackage
