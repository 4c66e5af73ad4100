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
  output logic [LANES-1:0]      lane_hold,
  output logic [QUADS-1:0]      band_read_enable,
  output logic [LANES-1:0][4:0] band_read_address,
  output logic                  read_issue,
  output logic                  ram_valid,
  output logic                  read_valid,
  output logic                  locked,
  output logic                  tx_enable,
  output logic                  tx_enable_next,
  output logic                  lock_drop
);

  localparam int HOLD_LEVEL = DESKEW_DEPTH - 4;
  localparam int RESTART_LEVEL = 31;
  // Words written on every lane since its marker when TX starts. At the lane
  // rate 5 of them sit in the RAM, the read pipeline and the TX register.
  localparam int START_WORDS = SET_POINT + 5;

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
  logic [LANES-1:0][3:0] written;
  logic [LANES-1:0]      start_lane;
  logic [LANES-1:0]      start_lane_q;
  logic [LANES-1:0][3:0] valid_history;
  logic [LANES-1:0]      waited_long;
  logic                  start_early;
  logic                  start_reached;
  logic                  staged;

  // Find the EIEOS marker on each lane: the second EIEOS of a sequence,
  // which the lane's previous word marks as such. A lane whose first EIEOS
  // was discarded takes none in that sequence, so every lane takes the same.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_marker
    always_ff @(posedge clk) begin
      if (reset || lane_down[lane]) begin
        previous_eieos[lane] <= 1'b0;
      end else if (lane_valid[lane]) begin
        previous_eieos[lane] <= write_tags[lane][1];
      end
    end

    assign marker_write[lane] = !locked && !marker_found[lane] && lane_valid[lane] && (&write_tags[lane]) && previous_eieos[lane];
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

  // Count the words that each lane has written since its marker, up to
  // START_WORDS. TX starts when the latest lane has written START_WORDS, which
  // fixes the words held between that lane's RAM and the TX PHY whatever the
  // read pipeline holds at that moment.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_written
    always_ff @(posedge clk) begin
      if (reset || drop || search_restart) begin
        written[lane] <= '0;
      end else if ((marker_write[lane] || marker_found[lane]) && lane_valid[lane] && (written[lane] != 4'(START_WORDS))) begin
        written[lane] <= written[lane] + 4'd1;
      end
    end

    assign start_lane[lane] = written[lane] == 4'(START_WORDS);

    // A gap in the lane's writes within the 4 cycles before its last counted
    // word shows that word waited more than half a cycle at the crossing.
    always_ff @(posedge clk) begin
      valid_history[lane] <= {valid_history[lane][2:0], lane_valid[lane]};
      start_lane_q[lane] <= start_lane[lane];
      if (reset || drop || search_restart) begin
        waited_long[lane] <= 1'b0;
      end else if (lane_valid[lane] && (written[lane] == 4'(START_WORDS - 1))) begin
        waited_long[lane] <= !(&valid_history[lane]);
      end
    end
  end

  // start one edge earlier when the last lane's last counted word waited long
  assign start_early = (&start_lane) && !start_reached && (|(start_lane & ~start_lane_q & waited_long));

  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      start_reached <= 1'b0;
    end else begin
      start_reached <= &start_lane;
    end
  end

  assign tx_enable_next = locked && !drop && (tx_enable || start_reached || start_early);

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable <= 1'b0;
    end else begin
      tx_enable <= tx_enable_next;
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

  start_staged : assert property (@(posedge clk) disable iff (reset !== 1'b0) (tx_enable_next && !tx_enable) |-> (staged || stage_valid));

  // check that partition hold keeps every RAM from overflowing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_full_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(1'b1, 16) |-> !(locked && lane_valid[lane] && (occupancy[lane] == 6'(DESKEW_DEPTH))));
  end

endmodule
