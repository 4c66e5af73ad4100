// Receive lane pipeline
module rx_lane
  import retimer_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rx_rst_n,
  input  logic                 scan_mode,
  input  logic [31:0]          rx_data,
  input  logic [1:0]           rx_sync,
  input  logic                 rx_valid,
  input  logic                 seed_select,
  output logic                 reset_n,
  output logic                 reset_done_n,
  output logic [WORD_BITS-1:0] word,
  output logic                 word_valid
);

  logic [31:0] data;
  logic [1:0]  sync;
  logic        valid;
  logic        seed_select_q;
  logic [22:0] seed;

  logic        locked;
  logic        block_start;
  logic [2:0]  position;
  logic        skp_block;
  logic        lock;
  logic        lock_lost;
  logic        sync_err;
  logic        skp_overrun;

  logic        os_skp;
  logic        os_eieos;
  logic        os_eios;
  logic        os_sds;
  logic        os_ts1;
  logic        os_ts2;
  logic        skp_end;
  logic        skp_err;
  logic [31:0] descrambled;

  logic [WORD_BITS-1:0] word_next;
  logic [WORD_BITS-1:0] word_reg;
  logic                 word_valid_reg;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .reset_n(reset_n),
    .reset_done_n(reset_done_n)
  );

  rx_input u_rx_input (
    .clk(clk),
    .reset_n(reset_n),
    .rx_data(rx_data),
    .rx_sync(rx_sync),
    .rx_valid(rx_valid),
    .seed_select(seed_select),
    .data(data),
    .sync(sync),
    .valid(valid),
    .seed_select_q(seed_select_q)
  );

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

  os_detector u_os_detector (
    .clk(clk),
    .reset_n(reset_n),
    .data(data),
    .sync(sync),
    .valid(valid),
    .block_start(block_start),
    .skp_block(skp_block),
    .lock(lock),
    .skp_overrun(skp_overrun),
    .os_skp(os_skp),
    .os_eieos(os_eieos),
    .os_eios(os_eios),
    .os_sds(os_sds),
    .os_ts1(os_ts1),
    .os_ts2(os_ts2),
    .skp_end(skp_end),
    .skp_err(skp_err)
  );

  // lanes of odd quads take the upper four seeds
  assign seed = seed_select_q ? lane_seed(LANE + 4) : lane_seed(LANE);

  descrambler u_descrambler (
    .clk(clk),
    .seed(seed),
    .data(data),
    .sync(sync),
    .valid(valid),
    .locked(locked),
    .lock(lock),
    .block_start(block_start),
    .position(position),
    .skp_block(skp_block),
    .eieos_block(os_eieos),
    .ts1_block(os_ts1),
    .ts2_block(os_ts2),
    .descrambled(descrambled)
  );

  // assemble the lane word
  always_comb begin
    word_next = '0;
    word_next[DATA_LSB +: 32] = descrambled;
    word_next[SYNC_LSB +: 2] = sync;
    word_next[BIT_BLOCK_START] = block_start;
    word_next[BIT_OS_SKP] = os_skp;
    word_next[BIT_OS_EIEOS] = os_eieos;
    word_next[BIT_OS_EIOS] = os_eios;
    word_next[BIT_OS_SDS] = os_sds;
    word_next[BIT_OS_TS1] = os_ts1;
    word_next[BIT_OS_TS2] = os_ts2;
    word_next[BIT_SKP_END] = skp_end;
    word_next[BIT_SYNC_ERR] = sync_err;
    word_next[BIT_SKP_ERR] = skp_err;
    word_next[BIT_LOCK] = lock;
    word_next[BIT_LOCK_LOST] = lock_lost;
  end

  // stage register ahead of the elastic buffer
  always_ff @(posedge clk) begin
    word_reg <= word_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid_reg <= 1'b0;
    end else begin
      word_valid_reg <= valid;
    end
  end

  assign word = word_reg;
  assign word_valid = word_valid_reg;

endmodule
