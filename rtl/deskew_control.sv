// Deskew and read issue control
module deskew_control
  import retimer_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][2:0] write_tags,
  input  logic [LANES-1:0][4:0] write_address,
  input  logic [LANES-1:0]      lane_down,
  input  logic [LANES-1:0]      lane_overflow,
  input  logic [LANES-1:0][4:0] read_tags,
  input  logic [LANES-1:0]      room_one,
  input  logic [LANES-1:0]      room_two,
  input  logic [LANES-1:0]      underrun,
  input  logic                  stage_valid,
  input  logic                  ready_reference,
  output logic [LANES-1:0]      lane_hold,
  output logic [QUADS-1:0]      band_read_enable,
  output logic [LANES-1:0][4:0] band_read_address,
  output logic                  read_issue,
  output logic                  ram_valid,
  output logic                  read_valid,
  output logic                  locked,
  output logic                  tx_enable,
  output logic                  tx_run,
  output logic [5:0]            start_slot,
  output logic                  lock_drop
);

  localparam int HOLD_LEVEL = DESKEW_DEPTH - 4;
  localparam int RESTART_LEVEL = 31;
  localparam int TRACK_DELAY = 6;
  localparam int START_OFFSET = SET_POINT + 2;
  localparam int SETTLE_CYCLES = 10;
  localparam int NO_GEARBOX = 10;

  logic [LANES-1:0][5:0] occupancy;
  logic [LANES-1:0][5:0] occupancy_next;
  logic [LANES-1:0][4:0] read_pointer;
  logic [LANES-1:0]      marker_found;
  logic [LANES-1:0]      marker_write;
  logic [LANES-1:0]      previous_eieos;
  logic [LANES-1:0]      nonempty;
  logic [LANES-1:0]      full;
  logic [LANES-1:0]      lane_room;
  logic [LANES-1:0]      lane_restart;
  logic [3:0]            tag_mismatch;
  logic [LANES-1:0]      read_locks;
  logic                  issue;
  logic                  search_restart;
  logic                  align_error;
  logic                  down_seen;
  logic                  overflow_seen;
  logic                  full_write_seen;
  logic                  underrun_seen;
  logic                  drop;
  logic [LANES-1:0][4:0] written;
  logic [LANES-1:0][TRACK_DELAY+8:0] valid_line;
  logic [LANES-1:0]      pattern_high;
  logic [LANES-1:0]      gearbox_high;
  logic [LANES-1:0]      pattern_known;
  logic [LANES-1:0]      gearbox_known;
  logic [LANES-1:0][3:0] settle_count;
  logic [LANES-1:0][7:0] lane_floor;
  logic [7:0]            floor_min;
  logic                  ready_q;
  logic [8:0]            ready_line;
  logic                  ready_pattern_gap;
  logic                  ready_gearbox_gap;
  logic                  ready_stall;
  logic [3:0]            ready_pattern_count;
  logic                  locked_q;
  logic [5:0]            slots;
  logic [2:0]            arm_line;
  logic                  armed;
  logic                  staged;

  // Find the EIEOS marker on each lane: the second EIEOS of a sequence,
  // which the lane's previous word marks as such. A lane whose first EIEOS
  // was discarded takes none in that sequence, so every lane takes the same.
  // A lane takes no marker until it knows both gap kinds of its writes, so
  // that every start sets the lowest staging fill at SET_POINT.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_marker
    always_ff @(posedge clk) begin
      if (reset || lane_down[lane]) begin
        previous_eieos[lane] <= 1'b0;
      end else if (lane_valid[lane]) begin
        previous_eieos[lane] <= write_tags[lane][1];
      end
    end

    assign marker_write[lane] = !locked && !marker_found[lane] && lane_valid[lane] && (&write_tags[lane]) && previous_eieos[lane] && pattern_known[lane] && gearbox_known[lane];
    assign lane_restart[lane] = marker_found[lane] && (occupancy[lane] >= 6'(RESTART_LEVEL));
  end

  // Restart when a lane is 30 words past its marker, before its entry is
  // overwritten, or when a lane overflows during the search, because the
  // marker may sit in words written before the dropped one.
  assign search_restart = !locked && ((|lane_restart) || overflow_seen);

  // issue on all lanes when every lane has a word and staging has room
  for (genvar lane = 0; lane < LANES; lane++) begin : g_room
    assign lane_room[lane] = read_issue ? room_two[lane] : room_one[lane];
  end

  assign issue = locked && (&nonempty) && (&lane_room);

  // count words between write and read pointers
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (locked) begin
        occupancy_next[lane] = occupancy[lane] + 6'(lane_valid[lane]) - 6'(issue);
      end else if (marker_found[lane]) begin
        occupancy_next[lane] = occupancy[lane] + 6'(lane_valid[lane]);
      end else begin
        occupancy_next[lane] = 6'(marker_write[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || drop || search_restart) begin
      occupancy <= '0;
      marker_found <= '0;
      nonempty <= '0;
      full <= '0;
    end else begin
      occupancy <= occupancy_next;
      marker_found <= marker_found | marker_write;
      for (int lane = 0; lane < LANES; lane++) begin
        nonempty[lane] <= occupancy_next[lane] != 6'd0;
        full[lane] <= occupancy_next[lane] == 6'(DESKEW_DEPTH);
      end
    end
  end

  // start the read pointers at the marker
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        read_pointer[lane] <= '0;
      end else if (marker_write[lane]) begin
        read_pointer[lane] <= write_address[lane];
      end else if (issue) begin
        read_pointer[lane] <= read_pointer[lane] + 5'd1;
      end
    end
  end

  // hold partition reads near full
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_hold <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hold[lane] <= locked && (occupancy[lane] >= 6'(HOLD_LEVEL));
      end
    end
  end

  // Register the decision once per partition band before it reaches the
  // RAMs, because the 16 macros span the full die height.
  always_ff @(posedge clk) begin
    if (reset) begin
      band_read_enable <= '0;
      read_issue <= 1'b0;
    end else begin
      band_read_enable <= {QUADS{issue}};
      read_issue <= issue;
    end
  end

  always_ff @(posedge clk) begin
    band_read_address <= read_pointer;
  end

  // track words in the RAM read and read data stages
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ram_valid <= locked && read_issue;
      read_valid <= locked && ram_valid;
    end
  end

  // compare alignment tags across lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_lock
    assign read_locks[lane] = read_tags[lane][4];
  end

  always_comb begin
    for (int tag = 0; tag < 4; tag++) begin
      logic all_set;
      logic all_clear;
      all_set = 1'b1;
      all_clear = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        all_set = all_set && read_tags[lane][tag];
        all_clear = all_clear && !read_tags[lane][tag];
      end
      tag_mismatch[tag] = !all_set && !all_clear;
    end
  end

  // register every cause of a lock drop
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      align_error <= 1'b0;
      down_seen <= 1'b0;
      full_write_seen <= 1'b0;
      underrun_seen <= 1'b0;
    end else begin
      align_error <= read_valid && ((|tag_mismatch) || !(&read_locks));
      down_seen <= |lane_down;
      full_write_seen <= |(lane_valid & full);
      underrun_seen <= |underrun;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= |lane_overflow;
    end
  end

  assign drop = locked && (align_error || down_seen || overflow_seen || full_write_seen || underrun_seen);

  // lock when every lane has its marker
  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      lock_drop <= 1'b0;
    end else begin
      locked <= locked ? !drop : ((&marker_found) && !search_restart);
      lock_drop <= drop;
    end
  end

  // Count the words that each lane has written since its marker
  for (genvar lane = 0; lane < LANES; lane++) begin : g_written
    always_ff @(posedge clk) begin
      if (reset || drop || search_restart) begin
        written[lane] <= '0;
      end else if ((marker_write[lane] || marker_found[lane]) && lane_valid[lane] && (written[lane] != 5'd31)) begin
        written[lane] <= written[lane] + 5'd1;
      end
    end
  end

  // The writes of a lane and the TX readies both come in 8 of 9 cycles, with
  // one of 65 left out by the gearboxes. A gap that also stood 9 cycles
  // earlier belongs to the 8-of-9 pattern, any other is a gearbox gap. The
  // difference of writes and readies stands one word above its lowest value
  // after a ready gap of each kind until the write gap of that kind, and the
  // lowest value is reached where both kinds are low, so the lowest staging
  // fill after a start is known before the start. The writes are delayed to
  // where they reach the staging count.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      ready_line <= '0;
    end else begin
      ready_q <= ready_reference;
      ready_line <= {ready_line[7:0], ready_q};
    end
  end

  assign ready_pattern_gap = !ready_q && !ready_line[8];
  assign ready_gearbox_gap = !ready_q && ready_line[8];

  // Count the ready pattern gaps since the last ready gearbox gap, which
  // are at most 9 between regular gearbox gaps. Readies that reach
  // NO_GEARBOX have no gearbox gaps, and the gearbox kind never stands high.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_pattern_count <= '0;
    end else if (ready_gearbox_gap) begin
      ready_pattern_count <= '0;
    end else if (ready_pattern_gap && (ready_pattern_count != 4'(NO_GEARBOX))) begin
      ready_pattern_count <= ready_pattern_count + 4'd1;
    end
  end

  assign ready_stall = !ready_q && !ready_line[0] && !ready_line[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_track
    logic       write_pattern_gap;
    logic       write_gearbox_gap;
    logic       write_stall;
    logic [3:0] recent_words;
    logic [1:0] deficit;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_line[lane] <= '0;
      end else begin
        valid_line[lane] <= {valid_line[lane][TRACK_DELAY+7:0], lane_valid[lane]};
      end
    end

    assign write_pattern_gap = !valid_line[lane][TRACK_DELAY-1] && !valid_line[lane][TRACK_DELAY+8];
    assign write_gearbox_gap = !valid_line[lane][TRACK_DELAY-1] && valid_line[lane][TRACK_DELAY+8];
    assign write_stall = !valid_line[lane][TRACK_DELAY-1] && !valid_line[lane][TRACK_DELAY] && !valid_line[lane][TRACK_DELAY+1];

    // Set each kind high at its ready gap and low at its write gap, and know
    // it from the first such gap. A lock drop makes both kinds unknown,
    // because what dropped lock may have moved the phases, and so does a stall
    // of three cycles without a write or a ready, which regular streams never
    // have, as after a reset, a down state, an overflow or a hold. Unknown
    // kinds are taken as high. A gap is told apart only after 9 cycles of
    // running streams, hence SETTLE_CYCLES.
    always_ff @(posedge clk) begin
      if (reset || lock_drop || write_stall || ready_stall) begin
        settle_count[lane] <= '0;
        pattern_known[lane] <= 1'b0;
        gearbox_known[lane] <= 1'b0;
        pattern_high[lane] <= 1'b1;
        gearbox_high[lane] <= 1'b1;
      end else if (settle_count[lane] != 4'(SETTLE_CYCLES - 1)) begin
        settle_count[lane] <= settle_count[lane] + 4'd1;
      end else begin
        if (write_pattern_gap) begin
          pattern_high[lane] <= 1'b0;
          pattern_known[lane] <= 1'b1;
        end else if (ready_pattern_gap) begin
          pattern_high[lane] <= 1'b1;
          pattern_known[lane] <= 1'b1;
        end
        if (write_gearbox_gap) begin
          gearbox_high[lane] <= 1'b0;
          gearbox_known[lane] <= 1'b1;
        end else if (ready_gearbox_gap) begin
          gearbox_high[lane] <= 1'b1;
          gearbox_known[lane] <= 1'b1;
        end else if (ready_pattern_count == 4'(NO_GEARBOX)) begin
          gearbox_high[lane] <= 1'b0;
          gearbox_known[lane] <= 1'b1;
        end
      end
    end

    // Count the words since the marker that have reached the staging count.
    // Words from before the marker that are still in the delay make the count
    // negative, which keeps the floor constant from the marker on.
    always_comb begin
      recent_words = '0;
      for (int bit_index = 0; bit_index < TRACK_DELAY; bit_index++) begin
        recent_words = recent_words + 4'(valid_line[lane][bit_index]);
      end
    end

    assign deficit = 2'(pattern_high[lane]) + 2'(gearbox_high[lane]);

    // lowest word count ahead of the readies, less the readies since lock
    always_ff @(posedge clk) begin
      lane_floor[lane] <= 8'(written[lane]) - 8'(recent_words) - 8'(deficit) - 8'(slots);
    end
  end

  // Count the reference lane's ready slots since lock, as each lane's staging
  // counts its own.
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      locked_q <= 1'b0;
      slots <= '0;
    end else begin
      locked_q <= 1'b1;
      if (locked_q && ready_q && (slots != 6'd63)) begin
        slots <= slots + 6'd1;
      end
    end
  end

  // take the lowest floor over all lanes
  always_ff @(posedge clk) begin
    logic [7:0] lowest;
    lowest = lane_floor[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if ($signed(lane_floor[lane]) < $signed(lowest)) begin
        lowest = lane_floor[lane];
      end
    end
    floor_min <= lowest;
  end

  // Arm three cycles after lock, once the floor pipeline holds floors that
  // count the readies since lock, and fix the ready slot of the first
  // transfer. The floor is constant while the lanes run, so the slot sets the
  // lowest staging fill at SET_POINT.
  always_ff @(posedge clk) begin
    if (reset || !locked || drop) begin
      arm_line <= '0;
      armed <= 1'b0;
      start_slot <= '0;
    end else begin
      arm_line <= {arm_line[1:0], locked_q};
      if (arm_line[2] && !armed) begin
        armed <= 1'b1;
        start_slot <= 6'(START_OFFSET) - floor_min[5:0];
      end
    end
  end

  // Each staging starts its lane from start_slot on. The common enable
  // follows the reference lane's first transfer.
  assign tx_run = locked && !drop && armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable <= 1'b0;
    end else begin
      tx_enable <= tx_run && (tx_enable || (slots >= start_slot));
    end
  end

  // check that the first word has reached staging when TX starts
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      staged <= 1'b0;
    end else if (stage_valid) begin
      staged <= 1'b1;
    end
  end

  start_staged : assert property (@(posedge clk) disable iff (reset !== 1'b0) (tx_run && !tx_enable && (slots >= start_slot)) |-> (staged || stage_valid));

  // check that partition hold keeps every RAM from overflowing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_full_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(1'b1, 16) |-> !(locked && lane_valid[lane] && (occupancy[lane] == 6'(DESKEW_DEPTH))));
  end

endmodule
