// Block aligner test
module block_aligner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import retimer_pkg::*;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [31:0] data = '0;
  logic [1:0]  sync = '0;
  logic        valid = 1'b0;
  logic        locked;
  logic        block_start;
  logic [2:0]  position;
  logic        skp_block;
  logic        lock;
  logic        lock_lost;
  logic        sync_err;
  logic        skp_overrun;

  int          seed;
  bit          trace;
  logic [31:0] random_state;
  int          errors = 0;
  int          cases_failed = 0;
  int          case_errors;
  string       case_name;
  int          word_count;
  int          idle_count;
  bit          expected_locked;
  logic [2:0]  expected_position;

  block_aligner u_block_aligner (
    .clk(clk),
    .reset_n(reset_n),
    .data(data),
    .sync(sync),
    .valid(valid),
    .locked(locked),
    .block_start(block_start),
    .position(position),
    .skp_block(skp_block),
    .lock(lock),
    .lock_lost(lock_lost),
    .sync_err(sync_err),
    .skp_overrun(skp_overrun)
  );

  // 1.0 GHz lane clock
  always #0.5 clk = ~clk;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [1:0] any_sync();
    return 2'(next_random());
  endfunction

  // pick a word that is neither EIEOS word
  function automatic logic [31:0] other_word();
    logic [31:0] word;
    do
      word = next_random();
    while (word == WORD_EIEOS_ZEROS || word == WORD_EIEOS_ONES);
    return word;
  endfunction

  function automatic bit flag(string flags, byte letter);
    for (int i = 0; i < flags.len(); i++)
      if (flags[i] == letter)
        return 1'b1;
    return 1'b0;
  endfunction

  // Reset the aligner and the expected state. Words driven with valid high
  // during the reset must not count as received.
  task automatic start_case(string name, string title, logic [31:0] reset_word = 32'h1234_5678,
                            logic reset_valid = 1'b0);
    case_name = name;
    case_errors = 0;
    word_count = 1;
    idle_count = 0;
    $display("case %s: %s", name, title);
    @(posedge clk);
    #0.1;
    reset_n = 1'b0;
    valid = reset_valid;
    data = reset_word;
    sync = SYNC_ORDERED_SET;
    repeat (3)
      @(posedge clk);
    #0.1;
    reset_n = 1'b1;
    valid = 1'b0;
    expected_locked = 1'b0;
    expected_position = 3'd0;
  endtask

  task automatic finish_case();
    if (case_errors == 0) begin
      $display("PASS case %s, %0d words, %0d idle cycles", case_name, word_count - 1, idle_count);
    end else begin
      $display("ERROR case %s, %0d mismatches", case_name, case_errors);
      cases_failed++;
    end
  endtask

  // hold valid low for one cycle
  task automatic idle(logic [31:0] word, logic [1:0] header);
    @(posedge clk);
    #0.1;
    valid = 1'b0;
    data = word;
    sync = header;
    idle_count++;
    #0.7;
    if (locked !== expected_locked) begin
      errors++;
      case_errors++;
      $display("ERROR case %s before word %0d: locked %b in an idle cycle, expected %b", case_name, word_count,
               locked, expected_locked);
    end
  endtask

  // Insert up to three idle cycles. Their words include the EIEOS words, so
  // that an aligner which takes them as received words is caught.
  task automatic gap();
    int cycles;
    cycles = (next_random() % 3 == 0) ? 1 + next_random() % 3 : 0;
    repeat (cycles)
      case (next_random() % 3)
        0: idle(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET);
        1: idle(WORD_EIEOS_ONES, any_sync());
        default: idle(next_random(), any_sync());
      endcase
  endtask

  // Send one valid word and check every output on it. Flags name the outputs
  // expected high: L lock, B block_start, K skp_block, X lock_lost, S sync_err
  // and O skp_overrun. locked and position follow from the words before.
  task automatic send(logic [31:0] word, logic [1:0] header, string flags);
    logic [9:0] expected;
    logic [9:0] actual;
    logic [2:0] want_position;
    gap();
    @(posedge clk);
    #0.1;
    valid = 1'b1;
    data = word;
    sync = header;
    #0.7;

    // compare on the same cycle
    want_position = (flag(flags, "B") || !expected_locked) ? 3'd0 : expected_position + 3'd1;
    expected = {expected_locked, flag(flags, "B"), want_position, flag(flags, "K"), flag(flags, "L"),
                flag(flags, "X"), flag(flags, "S"), flag(flags, "O")};
    actual = {locked, block_start, position, skp_block, lock, lock_lost, sync_err, skp_overrun};
    if (actual !== expected) begin
      errors++;
      case_errors++;
      if (case_errors <= 8) begin
        $display("ERROR case %s word %0d, data %h sync %b", case_name, word_count, word, header);
        $display("  got      locked %b block_start %b position %0d skp_block %b lock %b lock_lost %b sync_err %b skp_overrun %b",
                 actual[9], actual[8], actual[7:5], actual[4], actual[3], actual[2], actual[1], actual[0]);
        $display("  expected locked %b block_start %b position %0d skp_block %b lock %b lock_lost %b sync_err %b skp_overrun %b",
                 expected[9], expected[8], expected[7:5], expected[4], expected[3], expected[2], expected[1],
                 expected[0]);
      end
    end else if (trace) begin
      $display("  word %0d data %h sync %b: locked %b block_start %b position %0d skp_block %b lock %b lock_lost %b sync_err %b skp_overrun %b",
               word_count, word, header, actual[9], actual[8], actual[7:5], actual[4], actual[3], actual[2],
               actual[1], actual[0]);
    end

    expected_locked = flag(flags, "L");
    expected_position = want_position;
    word_count++;
  endtask

  task automatic search(int count);
    repeat (count)
      send(other_word(), any_sync(), "");
  endtask

  // send an EIEOS, which acquires lock while searching
  task automatic eieos();
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(WORD_EIEOS_ONES, any_sync(), "L");
    send(WORD_EIEOS_ZEROS, any_sync(), "L");
    send(WORD_EIEOS_ONES, any_sync(), "L");
  endtask

  task automatic data_block();
    send(next_random(), SYNC_DATA, "LB");
    repeat (3)
      send(next_random(), any_sync(), "L");
  endtask

  task automatic ordered_set(logic [7:0] symbol);
    send({24'(next_random()), symbol}, SYNC_ORDERED_SET, "LB");
    repeat (3)
      send(next_random(), any_sync(), "L");
  endtask

  task automatic skp_set(int words, logic [7:0] end_symbol);
    send(WORD_SKP, SYNC_ORDERED_SET, "LBK");
    repeat (words - 2)
      send(WORD_SKP, any_sync(), "LK");
    send({24'(next_random()), end_symbol}, any_sync(), "LK");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'(seed) * 32'd2654435761 + 32'd97;
    repeat (4)
      void'(next_random());
    $display("block aligner test, seed %0d", seed);

    // plain lock
    start_case("1", "EIEOS, then data blocks");
    search(3);
    send(WORD_EIEOS_ZEROS, SYNC_DATA, "");
    send(WORD_EIEOS_ZEROS, 2'b00, "");
    send(WORD_EIEOS_ZEROS, 2'b11, "");
    search(2);
    eieos();
    eieos();
    repeat (4)
      data_block();
    send(next_random(), SYNC_DATA, "LB");
    send(next_random(), 2'b00, "L");
    send(next_random(), 2'b11, "L");
    send(next_random(), 2'b00, "L");
    ordered_set(SYMBOL_TS1);
    repeat (3)
      data_block();
    finish_case();

    // false starts, one for each mismatching word
    start_case("2a", "false start, word 2 not FFFFFFFF");
    search(3);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(other_word(), any_sync(), "X");
    search(3);
    eieos();
    data_block();
    finish_case();

    start_case("2b", "false start, word 3 not 00000000");
    search(3);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(WORD_EIEOS_ONES, any_sync(), "L");
    send(other_word(), any_sync(), "X");
    search(3);
    eieos();
    data_block();
    finish_case();

    start_case("2c", "false start, word 4 not FFFFFFFF");
    search(3);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(WORD_EIEOS_ONES, any_sync(), "L");
    send(WORD_EIEOS_ZEROS, any_sync(), "L");
    send(other_word(), any_sync(), "X");
    search(2);
    eieos();
    data_block();
    finish_case();

    start_case("2d", "false start, word 2 another EIEOS start, search resumes on the word after");
    search(2);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "X");
    eieos();
    data_block();
    finish_case();

    start_case("2e", "false start, word 3 FFFFFFFF, so the next start is after FFFFFFFF");
    search(2);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(WORD_EIEOS_ONES, any_sync(), "L");
    send(WORD_EIEOS_ONES, any_sync(), "X");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "");
    search(2);
    eieos();
    data_block();
    finish_case();

    start_case("2f", "false start, word 4 another EIEOS start, search resumes on the word after");
    search(2);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "LB");
    send(WORD_EIEOS_ONES, any_sync(), "L");
    send(WORD_EIEOS_ZEROS, any_sync(), "L");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "X");
    eieos();
    data_block();
    finish_case();

    // no start after FFFFFFFF
    start_case("3a", "search begins inside an EIEOS sequence");
    search(2);
    send(WORD_EIEOS_ONES, any_sync(), "");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "");
    send(WORD_EIEOS_ONES, any_sync(), "");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "");
    send(WORD_EIEOS_ONES, any_sync(), "");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "");
    send(WORD_EIEOS_ONES, any_sync(), "");
    search(3);
    eieos();
    data_block();
    finish_case();

    start_case("3b", "idle cycles between FFFFFFFF and 00000000");
    search(2);
    send(WORD_EIEOS_ONES, any_sync(), "");
    repeat (3)
      idle(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET);
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "");
    send(WORD_EIEOS_ONES, any_sync(), "");
    send(WORD_EIEOS_ZEROS, any_sync(), "");
    send(WORD_EIEOS_ONES, any_sync(), "");
    search(2);
    eieos();
    data_block();
    finish_case();

    start_case("3c", "idle FFFFFFFF cycles before a start do not block it");
    search(2);
    repeat (3)
      idle(WORD_EIEOS_ONES, SYNC_ORDERED_SET);
    eieos();
    data_block();
    finish_case();

    start_case("3d", "FFFFFFFF held during reset does not block the first start", WORD_EIEOS_ONES, 1'b1);
    eieos();
    data_block();
    finish_case();

    // invalid headers at a block start
    start_case("4a", "sync 2'b00 at a data block start");
    search(2);
    eieos();
    repeat (2)
      data_block();
    send(other_word(), 2'b00, "BSX");
    search(3);
    eieos();
    data_block();
    finish_case();

    start_case("4b", "sync 2'b11 on FFFFFFFF at a block start, then a start after it");
    search(2);
    eieos();
    data_block();
    send(WORD_EIEOS_ONES, 2'b11, "BSX");
    send(WORD_EIEOS_ZEROS, SYNC_ORDERED_SET, "");
    eieos();
    data_block();
    finish_case();

    start_case("4c", "invalid headers right after the EIEOS and after a SKP set");
    search(2);
    eieos();
    send(other_word(), 2'b00, "BSX");
    search(1);
    eieos();
    skp_set(3, SYMBOL_SKP_END);
    send(WORD_SKP, 2'b11, "BSX");
    search(2);
    eieos();
    data_block();
    finish_case();

    // SKP sets
    start_case("5a", "standard and Control SKP sets of 2 to 6 words");
    search(2);
    eieos();
    skp_set(4, SYMBOL_SKP_END);
    data_block();
    skp_set(2, SYMBOL_SKP_END);
    data_block();
    skp_set(6, SYMBOL_SKP_END);
    ordered_set(SYMBOL_TS1);
    skp_set(3, SYMBOL_SKP_END_CTL);
    data_block();
    skp_set(6, SYMBOL_SKP_END_CTL);
    skp_set(5, SYMBOL_SKP_END);
    eieos();
    send(WORD_SKP, SYNC_DATA, "LB");
    repeat (3)
      send(WORD_SKP, any_sync(), "L");
    data_block();
    finish_case();

    start_case("5b", "SKP set with no end by its sixth word");
    search(2);
    eieos();
    data_block();
    send(WORD_SKP, SYNC_ORDERED_SET, "LBK");
    repeat (4)
      send(WORD_SKP, any_sync(), "LK");
    send(WORD_SKP, any_sync(), "KXO");
    search(3);
    eieos();
    data_block();
    finish_case();

    start_case("5c", "SKP end symbol outside symbol 0 of the sixth word, then a start after it");
    search(2);
    eieos();
    skp_set(2, SYMBOL_SKP_END_CTL);
    send(WORD_SKP, SYNC_ORDERED_SET, "LBK");
    repeat (4)
      send(WORD_SKP, any_sync(), "LK");
    send(32'hE178_AAAA, any_sync(), "KXO");
    eieos();
    skp_set(2, SYMBOL_SKP_END);
    data_block();
    finish_case();

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d mismatches, %0d cases failed", errors, cases_failed);
      $error("block aligner test failed");
    end
    $finish;
  end

endmodule
