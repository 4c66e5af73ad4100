// TX staging and register
module tx_staging
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        locked,
  input  logic        scan_en,
  input  logic        stage_valid,
  input  logic [31:0] stage_data,
  input  logic [1:0]  stage_sync,
  input  logic        read_issue,
  input  logic        skp_add,
  input  logic        skp_remove,
  input  logic        tx_run,
  input  logic [5:0]  start_slot,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic [1:0]  tx_sync,
  output logic        tx_valid,
  output logic [3:0]  fifo_count,
  output logic [3:0]  credit,
  output logic        room_one,
  output logic        room_two,
  output logic        room_four,
  output logic        underrun
);

  logic [STAGING_DEPTH-1:0][33:0] entries;
  logic [STAGING_DEPTH-1:0]       entry_clk;
  logic [STAGING_DEPTH-1:0]       write_slot;
  logic [STAGING_DEPTH-1:0]       read_slot;
  logic [33:0]                    head;
  logic                           register_valid;
  logic                           register_valid_next;
  logic                           transfer;
  logic                           load;
  logic                           fifo_read;
  logic                           bypass;
  logic                           fifo_write;
  logic [4:0]                     credit_next;
  logic                           flush;
  logic [5:0]                     slots;
  logic                           start_if_ready;
  logic                           start_if_idle;
  logic                           running;
  logic                           running_next;

  assign flush = reset || !locked;

  // Write the entry at the write slot on every staged word, bypass or not.
  // Credit keeps that slot free, and the enable then never waits on tx_ready.
  for (genvar slot = 0; slot < STAGING_DEPTH; slot++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(stage_valid && write_slot[slot]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[slot])
    );

    logic [33:0] entry;

    always_ff @(posedge entry_clk[slot]) begin
      entry <= {stage_sync, stage_data};
    end

    assign entries[slot] = entry;
  end

  // select the oldest entry
  always_comb begin
    head = '0;
    for (int slot = 0; slot < STAGING_DEPTH; slot++) begin
      head = head | (entries[slot] & {34{read_slot[slot]}});
    end
  end

  // move a word into the TX register when it is free or transferring
  assign transfer = tx_valid && tx_ready;
  assign load = !register_valid || transfer;
  assign fifo_read = load && (fifo_count != 4'd0);
  assign bypass = load && (fifo_count == 4'd0) && stage_valid;
  assign fifo_write = stage_valid && !bypass;
  assign register_valid_next = load ? (fifo_read || bypass) : register_valid;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_slot <= STAGING_DEPTH'(1);
      read_slot <= STAGING_DEPTH'(1);
      fifo_count <= '0;
      register_valid <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_slot <= {write_slot[STAGING_DEPTH-2:0], write_slot[STAGING_DEPTH-1]};
      end
      if (fifo_read) begin
        read_slot <= {read_slot[STAGING_DEPTH-2:0], read_slot[STAGING_DEPTH-1]};
      end
      fifo_count <= fifo_count + 4'(fifo_write) - 4'(fifo_read);
      register_valid <= register_valid_next;
    end
  end

  // TX register
  always_ff @(posedge clk) begin
    if (fifo_read) begin
      {tx_sync, tx_data} <= head;
    end else if (bypass) begin
      tx_sync <= stage_sync;
      tx_data <= stage_data;
    end
  end

  // Count the ready slots since lock. The lane starts so that its first
  // transfer takes slot start_slot, which fixes the lowest fill.
  always_ff @(posedge clk) begin
    if (flush) begin
      slots <= '0;
    end else if (tx_ready && (slots != 6'd63)) begin
      slots <= slots + 6'd1;
    end
  end

  // Compare before the ready arrives, because it comes late in the cycle
  assign start_if_ready = 7'(slots) + 7'd2 >= 7'(start_slot);
  assign start_if_idle = 7'(slots) + 7'd1 >= 7'(start_slot);
  assign running_next = tx_run && (running || (tx_ready ? start_if_ready : start_if_idle));

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= register_valid_next && running_next;
    end
  end

  // Credit is free entries less the words past the band register. A word
  // entering the TX register returns one, an added SKP word takes one.
  assign credit_next = 5'(credit) - 5'(read_issue) + 5'(fifo_read || bypass) - 5'(skp_add) + 5'(skp_remove);

  always_ff @(posedge clk) begin
    if (flush) begin
      credit <= 4'(STAGING_DEPTH);
      room_one <= 1'b1;
      room_two <= 1'b1;
      room_four <= 1'b1;
    end else begin
      credit <= credit_next[3:0];
      room_one <= credit_next >= 5'd1;
      room_two <= credit_next >= 5'd2;
      room_four <= credit_next >= 5'd4;
    end
  end

  // flag a ready that finds nothing to send
  always_ff @(posedge clk) begin
    if (flush) begin
      underrun <= 1'b0;
    end else begin
      underrun <= running && tx_ready && !register_valid;
    end
  end

  // check that the TX register holds a word when the lane starts
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (running_next && !running) |-> register_valid_next);

  // no TX transfer while the core logic is in reset
  assert property (@(posedge clk) ($past(1'b1, 16) && (reset === 1'b1)) |-> !(tx_valid && tx_ready));

endmodule
