// Lane elastic buffer
module elastic_buffer
  import retimer_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                 write_clk,
  input  logic                 write_reset_n,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic                 write_valid,
  input  logic                 scan_en,
  input  logic                 read_clk,
  input  logic                 follow,
  input  logic                 follow_reset,
  input  logic                 hold,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_valid,
  output logic                 pointer_changed,
  output logic                 overflow
);

  // pointers run over the middle 2 x DEPTH codes of the reflected Gray code
  localparam int INDEX_BITS = $clog2(2 * DEPTH);
  localparam int BASE = (1 << (INDEX_BITS - 1)) - DEPTH;
  localparam int LAST = BASE + 2 * DEPTH - 1;
  localparam int FOLLOW_TAIL = 12;

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t to_gray(input index_t index);
    return index ^ (index >> 1);
  endfunction

  function automatic index_t from_gray(input index_t gray);
    index_t index;
    index[INDEX_BITS-1] = gray[INDEX_BITS-1];
    for (int i = INDEX_BITS - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  function automatic index_t next_index(input index_t index);
    return (index == index_t'(LAST)) ? index_t'(BASE) : index + index_t'(1);
  endfunction

  // index half a turn away, where the reader stands when the buffer is full
  function automatic index_t opposite_index(input index_t index);
    return (index < index_t'(BASE + DEPTH)) ? index + index_t'(DEPTH) : index - index_t'(DEPTH);
  endfunction

  function automatic int entry_of(input index_t index);
    return (int'(index) - BASE) % DEPTH;
  endfunction

  function automatic logic in_code_set(input index_t index);
    return (int'(index) >= BASE) && (int'(index) <= LAST);
  endfunction

  function automatic int distance(input index_t ahead, input index_t behind);
    return (int'(ahead) - int'(behind) + 2 * DEPTH) % (2 * DEPTH);
  endfunction

  logic [WORD_BITS-1:0] entry_word [DEPTH];
  logic [DEPTH-1:0]     entry_write;
  logic [DEPTH-1:0]     entry_clk;

  // write side, on the lane clock
  logic   reset_delay_reg;
  logic   pointer_reset;
  index_t windex_reg;
  index_t wgray_reg;
  index_t full_gray_reg;
  index_t windex_next;
  logic   overflow_toggle_reg;
  logic   follow_seen_reg;
  logic   write_ready_reg;
  index_t rgray_sync;
  logic   follow_sync;
  logic   full;
  logic   write;
  logic   drop;

  // read side, on the core clock
  index_t               wgray_sync;
  index_t               wgray_previous_reg;
  index_t               rindex_reg;
  index_t               rgray_reg;
  index_t               rindex_next;
  logic                 read;
  logic                 discard;
  logic [3:0]           follow_tail_reg;
  logic [WORD_BITS-1:0] entry_read;
  logic                 follow_ack_reg;
  logic                 overflow_sync;
  logic                 overflow_previous_reg;
  logic                 overflow_reg;
  logic [WORD_BITS-1:0] read_word_reg;
  logic                 read_valid_reg;

  sync_cell #(
    .WIDTH(INDEX_BITS)
  ) u_sync_rptr (
    .clk(write_clk),
    .d(rgray_reg),
    .q(rgray_sync)
  );

  sync_cell u_sync_follow (
    .clk(write_clk),
    .d(follow_ack_reg),
    .q(follow_sync)
  );

  // Reset the pointers one lane clock after the lane reset asserts. The core
  // side then sees the lane down no later than it sees the pointer jump.
  always_ff @(posedge write_clk) begin
    reset_delay_reg <= write_reset_n;
  end

  assign pointer_reset = !write_reset_n && !reset_delay_reg;

  // drop the word when the reader is half a turn behind
  assign full = rgray_sync == full_gray_reg;
  assign write = write_valid && write_reset_n && write_ready_reg && !full;
  assign drop = write_valid && write_reset_n && write_ready_reg && full;
  assign windex_next = next_index(windex_reg);

  always_ff @(posedge write_clk) begin
    if (pointer_reset) begin
      windex_reg <= index_t'(BASE);
      wgray_reg <= to_gray(index_t'(BASE));
      full_gray_reg <= to_gray(opposite_index(index_t'(BASE)));
      overflow_toggle_reg <= 1'b0;
    end else begin
      if (write) begin
        windex_reg <= windex_next;
        wgray_reg <= to_gray(windex_next);
        full_gray_reg <= to_gray(opposite_index(windex_next));
      end
      if (drop) begin
        overflow_toggle_reg <= !overflow_toggle_reg;
      end
    end
  end

  // Write again only after the core side has followed the reset pointer and
  // let go. Words that arrive before then are discarded without an overflow.
  always_ff @(posedge write_clk) begin
    if (pointer_reset) begin
      follow_seen_reg <= 1'b0;
      write_ready_reg <= 1'b0;
    end else if (!write_ready_reg) begin
      if (follow_sync) begin
        follow_seen_reg <= 1'b1;
      end
      if (follow_seen_reg && !follow_sync && (rgray_sync == wgray_reg)) begin
        write_ready_reg <= 1'b1;
      end
    end
  end

  // write entries through their own clock gates
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_write[k] = write && (entry_of(windex_reg) == k);

    clock_gate u_entry_clock_gate (
      .clk(write_clk),
      .enable(entry_write[k]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[k])
    );

    logic [WORD_BITS-1:0] entry_reg;

    always_ff @(posedge entry_clk[k]) begin
      entry_reg <= write_word;
    end

    assign entry_word[k] = entry_reg;
  end

  sync_cell #(
    .WIDTH(INDEX_BITS)
  ) u_sync_wptr (
    .clk(read_clk),
    .d(wgray_reg),
    .q(wgray_sync)
  );

  sync_cell u_sync_overflow (
    .clk(read_clk),
    .d(overflow_toggle_reg),
    .q(overflow_sync)
  );

  // watch the write pointer move
  always_ff @(posedge read_clk) begin
    wgray_previous_reg <= wgray_sync;
  end

  assign pointer_changed = wgray_sync != wgray_previous_reg;

  // Keep following for FOLLOW_TAIL cycles after a reset, a down state or an
  // overflow pulse. The first jump of the read pointer can reach the write
  // side as a mixed Gray code and a false full, whose overflow toggle returns
  // some cycles later.
  always_ff @(posedge read_clk) begin
    if (follow || overflow_reg) begin
      follow_tail_reg <= 4'(FOLLOW_TAIL);
    end else if (follow_tail_reg != '0) begin
      follow_tail_reg <= follow_tail_reg - 4'd1;
    end
  end

  // Discard the held words from the overflow pulse on, so that no word written
  // before a dropped one reaches the top after the drop of deskew lock.
  assign discard = follow || overflow_reg || (follow_tail_reg != '0);

  // read whenever a word waits, or follow the writer while discarding
  assign read = !discard && !hold && (wgray_sync != rgray_reg);
  assign rindex_next = next_index(rindex_reg);

  always_ff @(posedge read_clk) begin
    if (discard) begin
      rindex_reg <= from_gray(wgray_sync);
      rgray_reg <= wgray_sync;
    end else if (read) begin
      rindex_reg <= rindex_next;
      rgray_reg <= to_gray(rindex_next);
    end
  end

  // select the entry at the read index
  always_comb begin
    entry_read = '0;
    for (int k = 0; k < DEPTH; k++) begin
      entry_read = entry_read | (entry_word[k] & {WORD_BITS{entry_of(rindex_reg) == k}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (read) begin
      read_word_reg <= entry_read;
    end
  end

  always_ff @(posedge read_clk) begin
    read_valid_reg <= read;
  end

  // acknowledge a reset follow to the write side
  always_ff @(posedge read_clk) begin
    follow_ack_reg <= follow_reset;
  end

  // pulse once for each overflow toggle
  always_ff @(posedge read_clk) begin
    overflow_previous_reg <= overflow_sync;
    overflow_reg <= !discard && (overflow_sync != overflow_previous_reg);
  end

  assign read_word = read_word_reg;
  assign read_valid = read_valid_reg;
  assign overflow = overflow_reg;

  // pointers step one Gray bit at a time and stay in their code set
  write_pointer_step : assert property (@(posedge write_clk) disable iff (write_reset_n !== 1'b1) !pointer_reset |=> $onehot0(wgray_reg ^ $past(wgray_reg)));
  write_pointer_code : assert property (@(posedge write_clk) disable iff (write_reset_n !== 1'b1) !pointer_reset |=> in_code_set(from_gray(wgray_reg)) && (wgray_reg == to_gray(windex_reg)));
  read_pointer_step : assert property (@(posedge read_clk) disable iff (discard !== 1'b0) $onehot0(rgray_reg ^ $past(rgray_reg)));
  read_pointer_code : assert property (@(posedge read_clk) disable iff (discard !== 1'b0) in_code_set(from_gray(rgray_reg)) && (rgray_reg == to_gray(rindex_reg)));

  // never write into a full buffer
  no_write_when_full : assert property (@(posedge write_clk) !(write && full));
  occupancy_bound : assert property (@(posedge write_clk) disable iff (write_reset_n !== 1'b1) write_ready_reg |-> distance(windex_reg, from_gray(rgray_sync)) <= DEPTH);

endmodule
