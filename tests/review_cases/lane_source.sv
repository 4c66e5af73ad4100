// Receive lane source
`timescale 1ps / 1fs

module lane_source
  import review_pkg::*;
#(
  parameter int LANE = 0,
  parameter int SEED_INDEX = 0
) (
  output logic        rx_clk,
  output logic [31:0] rx_data,
  output logic [1:0]  rx_sync,
  output logic        rx_valid
);

  // settings, changed by the testbench
  real period = 1000.0;
  real start_delay = 0.0;
  bit stopped = 0;
  bit sending = 0;
  bit gaps = 0;
  int gap_phase = 0;
  int skp_interval = 64;
  int skp_words = 4;
  int eieos_interval = 0;
  int preamble_blocks = 0;

  // state seen by the testbench
  int unsigned sequence_number = 0;
  realtime last_edge = 0;

  logic [22:0] lfsr;
  int slot = 0;
  int block = 0;
  int word_index = 0;
  int block_kind = 0;
  int block_length = 4;
  int skp_count = 0;

  localparam int KIND_DATA = 0;
  localparam int KIND_SKP = 1;
  localparam int KIND_EIEOS = 2;

  // run the recovered clock, held low while stopped
  initial begin
    rx_clk = 0;

    // Wait for the testbench, which sets the period and phase at time 0.
    #10;
    #(start_delay);
    forever begin
      #(period / 2.0);
      if (stopped)
        rx_clk = 0;
      else
        rx_clk = ~rx_clk;
    end
  end

  // idle outputs
  initial begin
    lfsr = seed_of(SEED_INDEX);
    rx_data = '0;
    rx_sync = 2'b00;
    rx_valid = 0;
  end

  // pick the kind of the next block, counted from the first EIEOS; an EIEOS
  // sequence at 32.0 GT/s is two EIEOS back to back
  function automatic int next_kind(input int index);
    if (index < 0)
      return KIND_DATA;
    if (index <= 1 || (eieos_interval > 0 && index % eieos_interval <= 1))
      return KIND_EIEOS;
    if (skp_interval > 0 && index % skp_interval == skp_interval / 2)
      return KIND_SKP;
    return KIND_DATA;
  endfunction

  // send one word a clock, with the gearbox gap
  always @(posedge rx_clk) begin
    last_edge = $realtime;
    if (!sending) begin
      rx_valid <= 0;
    end else begin
      slot++;
      if (gaps && slot % 65 == gap_phase) begin
        rx_valid <= 0;
      end else begin
        logic [31:0] payload;
        logic [31:0] wire_word;

        // start a block
        if (word_index == 0) begin
          block_kind = next_kind(block - preamble_blocks);
          block_length = (block_kind == KIND_SKP) ? skp_words : 4;
        end

        // form the word
        case (block_kind)
          KIND_EIEOS: begin
            wire_word = word_index[0] ? 32'hFFFF_FFFF : 32'h0000_0000;
            lfsr = (word_index == 3) ? seed_of(SEED_INDEX) : step_of(lfsr);
          end
          KIND_SKP: begin
            if (word_index == block_length - 1) begin
              wire_word = {4'hF, skp_count[19:0], 8'hE1};
              skp_count++;
            end else begin
              wire_word = 32'hAAAA_AAAA;
            end
          end
          default: begin
            payload = {LANE[3:0], sequence_number[27:0]};
            sequence_number++;
            wire_word = payload ^ key_of(lfsr);
            lfsr = step_of(lfsr);

            // Leave preamble words out of the expected TX words, because they
            // come before the lane's first EIEOS and must never be forwarded.
            if (block >= preamble_blocks)
              sent_data[LANE].push_back(wire_word);
            sent_words[LANE][payload] = 1;
          end
        endcase
        sent_words[LANE][wire_word] = 1;

        rx_data <= wire_word;

        // header on the first word of a block only
        if (word_index != 0)
          rx_sync <= 2'b00;
        else if (block_kind == KIND_DATA)
          rx_sync <= 2'b10;
        else
          rx_sync <= 2'b01;
        rx_valid <= 1;

        // close the block
        word_index++;
        if (word_index == block_length) begin
          word_index = 0;
          block++;
        end
      end
    end
  end

endmodule
