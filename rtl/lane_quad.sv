// Lane partition
module lane_quad
  import retimer_pkg::*;
#(
  parameter int EB_DEPTH = 24
) (
  input  logic                        rx_clk_0,
  input  logic                        rx_clk_1,
  input  logic                        rx_clk_2,
  input  logic                        rx_clk_3,
  input  logic                        rx_rst_n_0,
  input  logic                        rx_rst_n_1,
  input  logic                        rx_rst_n_2,
  input  logic                        rx_rst_n_3,
  input  logic [31:0]                 rx_data_0,
  input  logic [31:0]                 rx_data_1,
  input  logic [31:0]                 rx_data_2,
  input  logic [31:0]                 rx_data_3,
  input  logic [1:0]                  rx_sync_0,
  input  logic [1:0]                  rx_sync_1,
  input  logic [1:0]                  rx_sync_2,
  input  logic [1:0]                  rx_sync_3,
  input  logic                        rx_valid_0,
  input  logic                        rx_valid_1,
  input  logic                        rx_valid_2,
  input  logic                        rx_valid_3,
  input  logic                        seed_select,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  output logic [WORD_BITS-1:0]        lane_data_0,
  output logic [WORD_BITS-1:0]        lane_data_1,
  output logic [WORD_BITS-1:0]        lane_data_2,
  output logic [WORD_BITS-1:0]        lane_data_3,
  output logic                        lane_valid_0,
  output logic                        lane_valid_1,
  output logic                        lane_valid_2,
  output logic                        lane_valid_3,
  input  logic                        lane_hold_0,
  input  logic                        lane_hold_1,
  input  logic                        lane_hold_2,
  input  logic                        lane_hold_3,
  output logic                        lane_down_0,
  output logic                        lane_down_1,
  output logic                        lane_down_2,
  output logic                        lane_down_3,
  output logic                        lane_overflow_0,
  output logic                        lane_overflow_1,
  output logic                        lane_overflow_2,
  output logic                        lane_overflow_3,
  output logic                        quad_active,
  input  logic                        link_active,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [5:0]                  reg_addr,
  // Writes only clear counters here, so the write data has no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                 reg_rdata,
  output logic                        reg_ack,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUAD_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUAD_SCAN_CHAINS-1:0] scan_out
);

  logic [3:0]                 rx_clock;
  logic                       core_clock;
  logic                       core_reset_reg;
  logic                       link_active_reg;
  logic [3:0]                 lane_hold_reg;
  logic                       quad_active_reg;

  logic [3:0]                 lane_reset_n;
  logic [3:0]                 reset_done_n;
  logic [3:0][WORD_BITS-1:0]  stage_word;
  logic [3:0]                 stage_valid;
  logic [3:0]                 lane_valid;
  logic [3:0]                 pointer_changed;
  logic [3:0]                 lane_overflow;
  logic [3:0]                 follow;
  logic [3:0]                 follow_reset;
  logic [3:0]                 lane_down;

  logic [3:0][15:0]           sync_errors;
  logic [3:0][15:0]           skp_errors;
  logic [3:0][15:0]           lock_losses;
  logic [3:0][15:0]           overflows;
  logic [3:0]                 block_lock;
  logic [3:0]                 overflow_seen;
  logic [3:0]                 clear_sync_errors;
  logic [3:0]                 clear_skp_errors;
  logic [3:0]                 clear_lock_losses;
  logic [3:0]                 clear_overflows;
  logic [3:0]                 clear_overflow_seen;

  // clocks arrive muxed for shift from the top
  assign core_clock = core_clk;
  assign rx_clock = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};

  // register the core-side inputs
  always_ff @(posedge core_clock) begin
    core_reset_reg <= !core_rst_n;
    link_active_reg <= link_active;
    lane_hold_reg <= {lane_hold_3, lane_hold_2, lane_hold_1, lane_hold_0};
  end

  // lane 0
  rx_lane #(
    .LANE(0)
  ) u_lane_0 (
    .clk(rx_clock[0]),
    .rx_rst_n(rx_rst_n_0),
    .scan_mode(scan_mode),
    .rx_data(rx_data_0),
    .rx_sync(rx_sync_0),
    .rx_valid(rx_valid_0),
    .seed_select(seed_select),
    .reset_n(lane_reset_n[0]),
    .reset_done_n(reset_done_n[0]),
    .word(stage_word[0]),
    .word_valid(stage_valid[0])
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb_0 (
    .write_clk(rx_clock[0]),
    .write_reset_n(lane_reset_n[0]),
    .write_word(stage_word[0]),
    .write_valid(stage_valid[0]),
    .scan_en(scan_en),
    .read_clk(core_clock),
    .follow(follow[0]),
    .follow_reset(follow_reset[0]),
    .hold(lane_hold_reg[0]),
    .read_word(lane_data_0),
    .read_valid(lane_valid[0]),
    .pointer_changed(pointer_changed[0]),
    .overflow(lane_overflow[0])
  );

  lane_down u_lane_down_0 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .reset_done_n(reset_done_n[0]),
    .link_active(link_active_reg),
    .pointer_changed(pointer_changed[0]),
    .follow(follow[0]),
    .follow_reset(follow_reset[0]),
    .lane_down(lane_down[0])
  );

  lane_counters u_counters_0 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .word(lane_data_0),
    .word_valid(lane_valid[0]),
    .overflow(lane_overflow[0]),
    .lane_down(lane_down[0]),
    .clear_sync_errors(clear_sync_errors[0]),
    .clear_skp_errors(clear_skp_errors[0]),
    .clear_lock_losses(clear_lock_losses[0]),
    .clear_overflows(clear_overflows[0]),
    .clear_overflow_seen(clear_overflow_seen[0]),
    .sync_errors(sync_errors[0]),
    .skp_errors(skp_errors[0]),
    .lock_losses(lock_losses[0]),
    .overflows(overflows[0]),
    .block_lock(block_lock[0]),
    .overflow_seen(overflow_seen[0])
  );

  // lane 1
  rx_lane #(
    .LANE(1)
  ) u_lane_1 (
    .clk(rx_clock[1]),
    .rx_rst_n(rx_rst_n_1),
    .scan_mode(scan_mode),
    .rx_data(rx_data_1),
    .rx_sync(rx_sync_1),
    .rx_valid(rx_valid_1),
    .seed_select(seed_select),
    .reset_n(lane_reset_n[1]),
    .reset_done_n(reset_done_n[1]),
    .word(stage_word[1]),
    .word_valid(stage_valid[1])
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb_1 (
    .write_clk(rx_clock[1]),
    .write_reset_n(lane_reset_n[1]),
    .write_word(stage_word[1]),
    .write_valid(stage_valid[1]),
    .scan_en(scan_en),
    .read_clk(core_clock),
    .follow(follow[1]),
    .follow_reset(follow_reset[1]),
    .hold(lane_hold_reg[1]),
    .read_word(lane_data_1),
    .read_valid(lane_valid[1]),
    .pointer_changed(pointer_changed[1]),
    .overflow(lane_overflow[1])
  );

  lane_down u_lane_down_1 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .reset_done_n(reset_done_n[1]),
    .link_active(link_active_reg),
    .pointer_changed(pointer_changed[1]),
    .follow(follow[1]),
    .follow_reset(follow_reset[1]),
    .lane_down(lane_down[1])
  );

  lane_counters u_counters_1 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .word(lane_data_1),
    .word_valid(lane_valid[1]),
    .overflow(lane_overflow[1]),
    .lane_down(lane_down[1]),
    .clear_sync_errors(clear_sync_errors[1]),
    .clear_skp_errors(clear_skp_errors[1]),
    .clear_lock_losses(clear_lock_losses[1]),
    .clear_overflows(clear_overflows[1]),
    .clear_overflow_seen(clear_overflow_seen[1]),
    .sync_errors(sync_errors[1]),
    .skp_errors(skp_errors[1]),
    .lock_losses(lock_losses[1]),
    .overflows(overflows[1]),
    .block_lock(block_lock[1]),
    .overflow_seen(overflow_seen[1])
  );

  // lane 2
  rx_lane #(
    .LANE(2)
  ) u_lane_2 (
    .clk(rx_clock[2]),
    .rx_rst_n(rx_rst_n_2),
    .scan_mode(scan_mode),
    .rx_data(rx_data_2),
    .rx_sync(rx_sync_2),
    .rx_valid(rx_valid_2),
    .seed_select(seed_select),
    .reset_n(lane_reset_n[2]),
    .reset_done_n(reset_done_n[2]),
    .word(stage_word[2]),
    .word_valid(stage_valid[2])
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb_2 (
    .write_clk(rx_clock[2]),
    .write_reset_n(lane_reset_n[2]),
    .write_word(stage_word[2]),
    .write_valid(stage_valid[2]),
    .scan_en(scan_en),
    .read_clk(core_clock),
    .follow(follow[2]),
    .follow_reset(follow_reset[2]),
    .hold(lane_hold_reg[2]),
    .read_word(lane_data_2),
    .read_valid(lane_valid[2]),
    .pointer_changed(pointer_changed[2]),
    .overflow(lane_overflow[2])
  );

  lane_down u_lane_down_2 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .reset_done_n(reset_done_n[2]),
    .link_active(link_active_reg),
    .pointer_changed(pointer_changed[2]),
    .follow(follow[2]),
    .follow_reset(follow_reset[2]),
    .lane_down(lane_down[2])
  );

  lane_counters u_counters_2 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .word(lane_data_2),
    .word_valid(lane_valid[2]),
    .overflow(lane_overflow[2]),
    .lane_down(lane_down[2]),
    .clear_sync_errors(clear_sync_errors[2]),
    .clear_skp_errors(clear_skp_errors[2]),
    .clear_lock_losses(clear_lock_losses[2]),
    .clear_overflows(clear_overflows[2]),
    .clear_overflow_seen(clear_overflow_seen[2]),
    .sync_errors(sync_errors[2]),
    .skp_errors(skp_errors[2]),
    .lock_losses(lock_losses[2]),
    .overflows(overflows[2]),
    .block_lock(block_lock[2]),
    .overflow_seen(overflow_seen[2])
  );

  // lane 3
  rx_lane #(
    .LANE(3)
  ) u_lane_3 (
    .clk(rx_clock[3]),
    .rx_rst_n(rx_rst_n_3),
    .scan_mode(scan_mode),
    .rx_data(rx_data_3),
    .rx_sync(rx_sync_3),
    .rx_valid(rx_valid_3),
    .seed_select(seed_select),
    .reset_n(lane_reset_n[3]),
    .reset_done_n(reset_done_n[3]),
    .word(stage_word[3]),
    .word_valid(stage_valid[3])
  );

  elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb_3 (
    .write_clk(rx_clock[3]),
    .write_reset_n(lane_reset_n[3]),
    .write_word(stage_word[3]),
    .write_valid(stage_valid[3]),
    .scan_en(scan_en),
    .read_clk(core_clock),
    .follow(follow[3]),
    .follow_reset(follow_reset[3]),
    .hold(lane_hold_reg[3]),
    .read_word(lane_data_3),
    .read_valid(lane_valid[3]),
    .pointer_changed(pointer_changed[3]),
    .overflow(lane_overflow[3])
  );

  lane_down u_lane_down_3 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .reset_done_n(reset_done_n[3]),
    .link_active(link_active_reg),
    .pointer_changed(pointer_changed[3]),
    .follow(follow[3]),
    .follow_reset(follow_reset[3]),
    .lane_down(lane_down[3])
  );

  lane_counters u_counters_3 (
    .clk(core_clock),
    .reset(core_reset_reg),
    .word(lane_data_3),
    .word_valid(lane_valid[3]),
    .overflow(lane_overflow[3]),
    .lane_down(lane_down[3]),
    .clear_sync_errors(clear_sync_errors[3]),
    .clear_skp_errors(clear_skp_errors[3]),
    .clear_lock_losses(clear_lock_losses[3]),
    .clear_overflows(clear_overflows[3]),
    .clear_overflow_seen(clear_overflow_seen[3]),
    .sync_errors(sync_errors[3]),
    .skp_errors(skp_errors[3]),
    .lock_losses(lock_losses[3]),
    .overflows(overflows[3]),
    .block_lock(block_lock[3]),
    .overflow_seen(overflow_seen[3])
  );

  // any lane moving keeps the link active
  always_ff @(posedge core_clock) begin
    quad_active_reg <= |pointer_changed;
  end

  quad_registers u_quad_registers (
    .clk(core_clock),
    .reset(core_reset_reg),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .sync_errors(sync_errors),
    .skp_errors(skp_errors),
    .lock_losses(lock_losses),
    .overflows(overflows),
    .block_lock(block_lock),
    .lane_down(lane_down),
    .overflow_seen(overflow_seen),
    .clear_sync_errors(clear_sync_errors),
    .clear_skp_errors(clear_skp_errors),
    .clear_lock_losses(clear_lock_losses),
    .clear_overflows(clear_overflows),
    .clear_overflow_seen(clear_overflow_seen)
  );

  // lane outputs
  assign lane_valid_0 = lane_valid[0];
  assign lane_valid_1 = lane_valid[1];
  assign lane_valid_2 = lane_valid[2];
  assign lane_valid_3 = lane_valid[3];
  assign lane_down_0 = lane_down[0];
  assign lane_down_1 = lane_down[1];
  assign lane_down_2 = lane_down[2];
  assign lane_down_3 = lane_down[3];
  assign lane_overflow_0 = lane_overflow[0];
  assign lane_overflow_1 = lane_overflow[1];
  assign lane_overflow_2 = lane_overflow[2];
  assign lane_overflow_3 = lane_overflow[3];
  assign quad_active = quad_active_reg;

  // tie the chains off until stitching
  assign scan_out = '0;

endmodule
