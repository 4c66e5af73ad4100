// Retimer top level
module retimer_top
  import retimer_pkg::*;
(
  input  logic [31:0]  rx_data_0,
  input  logic [1:0]   rx_sync_0,
  input  logic         rx_valid_0,
  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,
  input  logic [31:0]  rx_data_1,
  input  logic [1:0]   rx_sync_1,
  input  logic         rx_valid_1,
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,
  input  logic [31:0]  rx_data_2,
  input  logic [1:0]   rx_sync_2,
  input  logic         rx_valid_2,
  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,
  input  logic [31:0]  rx_data_3,
  input  logic [1:0]   rx_sync_3,
  input  logic         rx_valid_3,
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,
  input  logic [31:0]  rx_data_4,
  input  logic [1:0]   rx_sync_4,
  input  logic         rx_valid_4,
  input  logic         rx_clk_4,
  input  logic         rx_rst_n_4,
  input  logic [31:0]  rx_data_5,
  input  logic [1:0]   rx_sync_5,
  input  logic         rx_valid_5,
  input  logic         rx_clk_5,
  input  logic         rx_rst_n_5,
  input  logic [31:0]  rx_data_6,
  input  logic [1:0]   rx_sync_6,
  input  logic         rx_valid_6,
  input  logic         rx_clk_6,
  input  logic         rx_rst_n_6,
  input  logic [31:0]  rx_data_7,
  input  logic [1:0]   rx_sync_7,
  input  logic         rx_valid_7,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_7,
  input  logic [31:0]  rx_data_8,
  input  logic [1:0]   rx_sync_8,
  input  logic         rx_valid_8,
  input  logic         rx_clk_8,
  input  logic         rx_rst_n_8,
  input  logic [31:0]  rx_data_9,
  input  logic [1:0]   rx_sync_9,
  input  logic         rx_valid_9,
  input  logic         rx_clk_9,
  input  logic         rx_rst_n_9,
  input  logic [31:0]  rx_data_10,
  input  logic [1:0]   rx_sync_10,
  input  logic         rx_valid_10,
  input  logic         rx_clk_10,
  input  logic         rx_rst_n_10,
  input  logic [31:0]  rx_data_11,
  input  logic [1:0]   rx_sync_11,
  input  logic         rx_valid_11,
  input  logic         rx_clk_11,
  input  logic         rx_rst_n_11,
  input  logic [31:0]  rx_data_12,
  input  logic [1:0]   rx_sync_12,
  input  logic         rx_valid_12,
  input  logic         rx_clk_12,
  input  logic         rx_rst_n_12,
  input  logic [31:0]  rx_data_13,
  input  logic [1:0]   rx_sync_13,
  input  logic         rx_valid_13,
  input  logic         rx_clk_13,
  input  logic         rx_rst_n_13,
  input  logic [31:0]  rx_data_14,
  input  logic [1:0]   rx_sync_14,
  input  logic         rx_valid_14,
  input  logic         rx_clk_14,
  input  logic         rx_rst_n_14,
  input  logic [31:0]  rx_data_15,
  input  logic [1:0]   rx_sync_15,
  input  logic         rx_valid_15,
  input  logic         rx_clk_15,
  input  logic         rx_rst_n_15,
  output logic [31:0]  tx_data_0,
  output logic [1:0]   tx_sync_0,
  output logic         tx_valid_0,
  input  logic         tx_ready_0,
  output logic [31:0]  tx_data_1,
  output logic [1:0]   tx_sync_1,
  output logic         tx_valid_1,
  input  logic         tx_ready_1,
  output logic [31:0]  tx_data_2,
  output logic [1:0]   tx_sync_2,
  output logic         tx_valid_2,
  input  logic         tx_ready_2,
  output logic [31:0]  tx_data_3,
  output logic [1:0]   tx_sync_3,
  output logic         tx_valid_3,
  input  logic         tx_ready_3,
  output logic [31:0]  tx_data_4,
  output logic [1:0]   tx_sync_4,
  output logic         tx_valid_4,
  input  logic         tx_ready_4,
  output logic [31:0]  tx_data_5,
  output logic [1:0]   tx_sync_5,
  output logic         tx_valid_5,
  input  logic         tx_ready_5,
  output logic [31:0]  tx_data_6,
  output logic [1:0]   tx_sync_6,
  output logic         tx_valid_6,
  input  logic         tx_ready_6,
  output logic [31:0]  tx_data_7,
  output logic [1:0]   tx_sync_7,
  output logic         tx_valid_7,
  input  logic         tx_ready_7,
  output logic [31:0]  tx_data_8,
  output logic [1:0]   tx_sync_8,
  output logic         tx_valid_8,
  input  logic         tx_ready_8,
  output logic [31:0]  tx_data_9,
  output logic [1:0]   tx_sync_9,
  output logic         tx_valid_9,
  input  logic         tx_ready_9,
  output logic [31:0]  tx_data_10,
  output logic [1:0]   tx_sync_10,
  output logic         tx_valid_10,
  input  logic         tx_ready_10,
  output logic [31:0]  tx_data_11,
  output logic [1:0]   tx_sync_11,
  output logic         tx_valid_11,
  input  logic         tx_ready_11,
  output logic [31:0]  tx_data_12,
  output logic [1:0]   tx_sync_12,
  output logic         tx_valid_12,
  input  logic         tx_ready_12,
  output logic [31:0]  tx_data_13,
  output logic [1:0]   tx_sync_13,
  output logic         tx_valid_13,
  input  logic         tx_ready_13,
  output logic [31:0]  tx_data_14,
  output logic [1:0]   tx_sync_14,
  output logic         tx_valid_14,
  input  logic         tx_ready_14,
  output logic [31:0]  tx_data_15,
  output logic [1:0]   tx_sync_15,
  output logic         tx_valid_15,
  input  logic         tx_ready_15,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out
);

  logic                              clk;
  logic [LANES-1:0]                  rx_clock;
  logic                              logic_reset;
  logic                              port_reset;
  logic                              quad_reset_n;
  logic [LANES-1:0][WORD_BITS-1:0]   lane_data;
  localparam int REFERENCE_LANE = 8;

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0]                  lane_hold;
  logic [LANES-1:0]                  lane_down;
  logic [LANES-1:0]                  lane_overflow;
  logic [QUADS-1:0]                  quad_active;
  logic                              link_active;
  logic [QUADS-1:0]                  quad_reg_valid;
  logic [QUADS-1:0][31:0]            quad_reg_rdata;
  logic [QUADS-1:0]                  quad_reg_ack;
  logic                              top_reg_valid;
  logic [31:0]                       top_reg_rdata;
  logic                              top_reg_ack;
  logic                              reg_write;
  logic [7:0]                        reg_address;
  logic [31:0]                       reg_wdata;
  logic [LANES-1:0][4:0]             write_address;
  logic [LANES-1:0][2:0]             write_tags;
  logic [LANES-1:0][WORD_BITS-1:0]   read_words;
  logic [LANES-1:0][4:0]             read_tags;
  logic [QUADS-1:0]                  band_read_enable;
  logic [LANES-1:0][4:0]             band_read_address;
  logic                              read_issue;
  logic                              ram_valid;
  logic                              read_valid;
  logic                              locked;
  logic                              tx_enable;
  logic                              tx_run;
  logic [5:0]                        start_slot;
  logic                              lock_drop;
  logic [LANES-1:0][WORD_BITS-1:0]   forward_words;
  logic                              forward_valid;
  logic                              skid_valid;
  logic                              stage_valid;
  logic                              skp_add;
  logic                              skp_remove;
  logic [LANES-1:0][31:0]            stage_data;
  logic [LANES-1:0][1:0]             stage_sync;
  logic [LANES-1:0]                  tx_ready;
  logic [LANES-1:0][31:0]            tx_data;
  logic [LANES-1:0][1:0]             tx_sync;
  logic [LANES-1:0]                  tx_valid;
  logic [LANES-1:0][3:0]             fifo_count;
  logic [LANES-1:0][3:0]             credit;
  logic [LANES-1:0]                  room_one;
  logic [LANES-1:0]                  room_two;
  logic [LANES-1:0]                  room_four;
  logic [LANES-1:0]                  underrun;

  // core clock root
  clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(clk)
  );

  // receive clock roots, one for each lane
  clock_mux u_rx_clock_mux_0 (.func_clk(rx_clk_0), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[0]));
  clock_mux u_rx_clock_mux_1 (.func_clk(rx_clk_1), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[1]));
  clock_mux u_rx_clock_mux_2 (.func_clk(rx_clk_2), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[2]));
  clock_mux u_rx_clock_mux_3 (.func_clk(rx_clk_3), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[3]));
  clock_mux u_rx_clock_mux_4 (.func_clk(rx_clk_4), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[4]));
  clock_mux u_rx_clock_mux_5 (.func_clk(rx_clk_5), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[5]));
  clock_mux u_rx_clock_mux_6 (.func_clk(rx_clk_6), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[6]));
  clock_mux u_rx_clock_mux_7 (.func_clk(rx_clk_7), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[7]));
  clock_mux u_rx_clock_mux_8 (.func_clk(rx_clk_8), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[8]));
  clock_mux u_rx_clock_mux_9 (.func_clk(rx_clk_9), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[9]));
  clock_mux u_rx_clock_mux_10 (.func_clk(rx_clk_10), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[10]));
  clock_mux u_rx_clock_mux_11 (.func_clk(rx_clk_11), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[11]));
  clock_mux u_rx_clock_mux_12 (.func_clk(rx_clk_12), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[12]));
  clock_mux u_rx_clock_mux_13 (.func_clk(rx_clk_13), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[13]));
  clock_mux u_rx_clock_mux_14 (.func_clk(rx_clk_14), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[14]));
  clock_mux u_rx_clock_mux_15 (.func_clk(rx_clk_15), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(rx_clock[15]));

  core_reset_ctrl u_core_reset (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .logic_reset(logic_reset),
    .port_reset(port_reset),
    .quad_reset_n(quad_reset_n)
  );

  // lane partitions, lane 4q+i on lane i of u_quad_q
  lane_quad u_quad_0 (
    .rx_data_0(rx_data_0),
    .rx_sync_0(rx_sync_0),
    .rx_valid_0(rx_valid_0),
    .rx_clk_0(rx_clock[0]),
    .rx_rst_n_0(rx_rst_n_0),
    .rx_data_1(rx_data_1),
    .rx_sync_1(rx_sync_1),
    .rx_valid_1(rx_valid_1),
    .rx_clk_1(rx_clock[1]),
    .rx_rst_n_1(rx_rst_n_1),
    .rx_data_2(rx_data_2),
    .rx_sync_2(rx_sync_2),
    .rx_valid_2(rx_valid_2),
    .rx_clk_2(rx_clock[2]),
    .rx_rst_n_2(rx_rst_n_2),
    .rx_data_3(rx_data_3),
    .rx_sync_3(rx_sync_3),
    .rx_valid_3(rx_valid_3),
    .rx_clk_3(rx_clock[3]),
    .rx_rst_n_3(rx_rst_n_3),
    .core_clk(clk),
    .core_rst_n(quad_reset_n),
    .lane_data_0(lane_data[0]),
    .lane_valid_0(lane_valid[0]),
    .lane_hold_0(lane_hold[0]),
    .lane_down_0(lane_down[0]),
    .lane_overflow_0(lane_overflow[0]),
    .lane_data_1(lane_data[1]),
    .lane_valid_1(lane_valid[1]),
    .lane_hold_1(lane_hold[1]),
    .lane_down_1(lane_down[1]),
    .lane_overflow_1(lane_overflow[1]),
    .lane_data_2(lane_data[2]),
    .lane_valid_2(lane_valid[2]),
    .lane_hold_2(lane_hold[2]),
    .lane_down_2(lane_down[2]),
    .lane_overflow_2(lane_overflow[2]),
    .lane_data_3(lane_data[3]),
    .lane_valid_3(lane_valid[3]),
    .lane_hold_3(lane_hold[3]),
    .lane_down_3(lane_down[3]),
    .lane_overflow_3(lane_overflow[3]),
    .quad_active(quad_active[0]),
    .link_active(link_active),
    .reg_valid(quad_reg_valid[0]),
    .reg_write(reg_write),
    .reg_addr(reg_address[5:0]),
    .reg_wdata(reg_wdata),
    .reg_rdata(quad_reg_rdata[0]),
    .reg_ack(quad_reg_ack[0]),
    .seed_select(1'b0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS])
  );

  lane_quad u_quad_1 (
    .rx_data_0(rx_data_4),
    .rx_sync_0(rx_sync_4),
    .rx_valid_0(rx_valid_4),
    .rx_clk_0(rx_clock[4]),
    .rx_rst_n_0(rx_rst_n_4),
    .rx_data_1(rx_data_5),
    .rx_sync_1(rx_sync_5),
    .rx_valid_1(rx_valid_5),
    .rx_clk_1(rx_clock[5]),
    .rx_rst_n_1(rx_rst_n_5),
    .rx_data_2(rx_data_6),
    .rx_sync_2(rx_sync_6),
    .rx_valid_2(rx_valid_6),
    .rx_clk_2(rx_clock[6]),
    .rx_rst_n_2(rx_rst_n_6),
    .rx_data_3(rx_data_7),
    .rx_sync_3(rx_sync_7),
    .rx_valid_3(rx_valid_7),
    .rx_clk_3(rx_clock[7]),
    .rx_rst_n_3(rx_rst_n_7),
    .core_clk(clk),
    .core_rst_n(quad_reset_n),
    .lane_data_0(lane_data[4]),
    .lane_valid_0(lane_valid[4]),
    .lane_hold_0(lane_hold[4]),
    .lane_down_0(lane_down[4]),
    .lane_overflow_0(lane_overflow[4]),
    .lane_data_1(lane_data[5]),
    .lane_valid_1(lane_valid[5]),
    .lane_hold_1(lane_hold[5]),
    .lane_down_1(lane_down[5]),
    .lane_overflow_1(lane_overflow[5]),
    .lane_data_2(lane_data[6]),
    .lane_valid_2(lane_valid[6]),
    .lane_hold_2(lane_hold[6]),
    .lane_down_2(lane_down[6]),
    .lane_overflow_2(lane_overflow[6]),
    .lane_data_3(lane_data[7]),
    .lane_valid_3(lane_valid[7]),
    .lane_hold_3(lane_hold[7]),
    .lane_down_3(lane_down[7]),
    .lane_overflow_3(lane_overflow[7]),
    .quad_active(quad_active[1]),
    .link_active(link_active),
    .reg_valid(quad_reg_valid[1]),
    .reg_write(reg_write),
    .reg_addr(reg_address[5:0]),
    .reg_wdata(reg_wdata),
    .reg_rdata(quad_reg_rdata[1]),
    .reg_ack(quad_reg_ack[1]),
    .seed_select(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS])
  );

  lane_quad u_quad_2 (
    .rx_data_0(rx_data_8),
    .rx_sync_0(rx_sync_8),
    .rx_valid_0(rx_valid_8),
    .rx_clk_0(rx_clock[8]),
    .rx_rst_n_0(rx_rst_n_8),
    .rx_data_1(rx_data_9),
    .rx_sync_1(rx_sync_9),
    .rx_valid_1(rx_valid_9),
    .rx_clk_1(rx_clock[9]),
    .rx_rst_n_1(rx_rst_n_9),
    .rx_data_2(rx_data_10),
    .rx_sync_2(rx_sync_10),
    .rx_valid_2(rx_valid_10),
    .rx_clk_2(rx_clock[10]),
    .rx_rst_n_2(rx_rst_n_10),
    .rx_data_3(rx_data_11),
    .rx_sync_3(rx_sync_11),
    .rx_valid_3(rx_valid_11),
    .rx_clk_3(rx_clock[11]),
    .rx_rst_n_3(rx_rst_n_11),
    .core_clk(clk),
    .core_rst_n(quad_reset_n),
    .lane_data_0(lane_data[8]),
    .lane_valid_0(lane_valid[8]),
    .lane_hold_0(lane_hold[8]),
    .lane_down_0(lane_down[8]),
    .lane_overflow_0(lane_overflow[8]),
    .lane_data_1(lane_data[9]),
    .lane_valid_1(lane_valid[9]),
    .lane_hold_1(lane_hold[9]),
    .lane_down_1(lane_down[9]),
    .lane_overflow_1(lane_overflow[9]),
    .lane_data_2(lane_data[10]),
    .lane_valid_2(lane_valid[10]),
    .lane_hold_2(lane_hold[10]),
    .lane_down_2(lane_down[10]),
    .lane_overflow_2(lane_overflow[10]),
    .lane_data_3(lane_data[11]),
    .lane_valid_3(lane_valid[11]),
    .lane_hold_3(lane_hold[11]),
    .lane_down_3(lane_down[11]),
    .lane_overflow_3(lane_overflow[11]),
    .quad_active(quad_active[2]),
    .link_active(link_active),
    .reg_valid(quad_reg_valid[2]),
    .reg_write(reg_write),
    .reg_addr(reg_address[5:0]),
    .reg_wdata(reg_wdata),
    .reg_rdata(quad_reg_rdata[2]),
    .reg_ack(quad_reg_ack[2]),
    .seed_select(1'b0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS])
  );

  lane_quad u_quad_3 (
    .rx_data_0(rx_data_12),
    .rx_sync_0(rx_sync_12),
    .rx_valid_0(rx_valid_12),
    .rx_clk_0(rx_clock[12]),
    .rx_rst_n_0(rx_rst_n_12),
    .rx_data_1(rx_data_13),
    .rx_sync_1(rx_sync_13),
    .rx_valid_1(rx_valid_13),
    .rx_clk_1(rx_clock[13]),
    .rx_rst_n_1(rx_rst_n_13),
    .rx_data_2(rx_data_14),
    .rx_sync_2(rx_sync_14),
    .rx_valid_2(rx_valid_14),
    .rx_clk_2(rx_clock[14]),
    .rx_rst_n_2(rx_rst_n_14),
    .rx_data_3(rx_data_15),
    .rx_sync_3(rx_sync_15),
    .rx_valid_3(rx_valid_15),
    .rx_clk_3(rx_clock[15]),
    .rx_rst_n_3(rx_rst_n_15),
    .core_clk(clk),
    .core_rst_n(quad_reset_n),
    .lane_data_0(lane_data[12]),
    .lane_valid_0(lane_valid[12]),
    .lane_hold_0(lane_hold[12]),
    .lane_down_0(lane_down[12]),
    .lane_overflow_0(lane_overflow[12]),
    .lane_data_1(lane_data[13]),
    .lane_valid_1(lane_valid[13]),
    .lane_hold_1(lane_hold[13]),
    .lane_down_1(lane_down[13]),
    .lane_overflow_1(lane_overflow[13]),
    .lane_data_2(lane_data[14]),
    .lane_valid_2(lane_valid[14]),
    .lane_hold_2(lane_hold[14]),
    .lane_down_2(lane_down[14]),
    .lane_overflow_2(lane_overflow[14]),
    .lane_data_3(lane_data[15]),
    .lane_valid_3(lane_valid[15]),
    .lane_hold_3(lane_hold[15]),
    .lane_down_3(lane_down[15]),
    .lane_overflow_3(lane_overflow[15]),
    .quad_active(quad_active[3]),
    .link_active(link_active),
    .reg_valid(quad_reg_valid[3]),
    .reg_write(reg_write),
    .reg_addr(reg_address[5:0]),
    .reg_wdata(reg_wdata),
    .reg_rdata(quad_reg_rdata[3]),
    .reg_ack(quad_reg_ack[3]),
    .seed_select(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS])
  );

  // chains of the top's own flops are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // link activity for the partition watchdogs
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      link_active <= 1'b0;
    end else begin
      link_active <= |quad_active;
    end
  end

  // deskew memories, one per lane
  deskew_lane u_deskew_lane_0 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[0]),
    .lane_valid(lane_valid[0]),
    .read_enable(band_read_enable[0]),
    .read_address(band_read_address[0]),
    .write_address(write_address[0]),
    .read_word(read_words[0])
  );

  deskew_lane u_deskew_lane_1 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[1]),
    .lane_valid(lane_valid[1]),
    .read_enable(band_read_enable[0]),
    .read_address(band_read_address[1]),
    .write_address(write_address[1]),
    .read_word(read_words[1])
  );

  deskew_lane u_deskew_lane_2 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[2]),
    .lane_valid(lane_valid[2]),
    .read_enable(band_read_enable[0]),
    .read_address(band_read_address[2]),
    .write_address(write_address[2]),
    .read_word(read_words[2])
  );

  deskew_lane u_deskew_lane_3 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[3]),
    .lane_valid(lane_valid[3]),
    .read_enable(band_read_enable[0]),
    .read_address(band_read_address[3]),
    .write_address(write_address[3]),
    .read_word(read_words[3])
  );

  deskew_lane u_deskew_lane_4 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[4]),
    .lane_valid(lane_valid[4]),
    .read_enable(band_read_enable[1]),
    .read_address(band_read_address[4]),
    .write_address(write_address[4]),
    .read_word(read_words[4])
  );

  deskew_lane u_deskew_lane_5 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[5]),
    .lane_valid(lane_valid[5]),
    .read_enable(band_read_enable[1]),
    .read_address(band_read_address[5]),
    .write_address(write_address[5]),
    .read_word(read_words[5])
  );

  deskew_lane u_deskew_lane_6 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[6]),
    .lane_valid(lane_valid[6]),
    .read_enable(band_read_enable[1]),
    .read_address(band_read_address[6]),
    .write_address(write_address[6]),
    .read_word(read_words[6])
  );

  deskew_lane u_deskew_lane_7 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[7]),
    .lane_valid(lane_valid[7]),
    .read_enable(band_read_enable[1]),
    .read_address(band_read_address[7]),
    .write_address(write_address[7]),
    .read_word(read_words[7])
  );

  deskew_lane u_deskew_lane_8 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[8]),
    .lane_valid(lane_valid[8]),
    .read_enable(band_read_enable[2]),
    .read_address(band_read_address[8]),
    .write_address(write_address[8]),
    .read_word(read_words[8])
  );

  deskew_lane u_deskew_lane_9 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[9]),
    .lane_valid(lane_valid[9]),
    .read_enable(band_read_enable[2]),
    .read_address(band_read_address[9]),
    .write_address(write_address[9]),
    .read_word(read_words[9])
  );

  deskew_lane u_deskew_lane_10 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[10]),
    .lane_valid(lane_valid[10]),
    .read_enable(band_read_enable[2]),
    .read_address(band_read_address[10]),
    .write_address(write_address[10]),
    .read_word(read_words[10])
  );

  deskew_lane u_deskew_lane_11 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[11]),
    .lane_valid(lane_valid[11]),
    .read_enable(band_read_enable[2]),
    .read_address(band_read_address[11]),
    .write_address(write_address[11]),
    .read_word(read_words[11])
  );

  deskew_lane u_deskew_lane_12 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[12]),
    .lane_valid(lane_valid[12]),
    .read_enable(band_read_enable[3]),
    .read_address(band_read_address[12]),
    .write_address(write_address[12]),
    .read_word(read_words[12])
  );

  deskew_lane u_deskew_lane_13 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[13]),
    .lane_valid(lane_valid[13]),
    .read_enable(band_read_enable[3]),
    .read_address(band_read_address[13]),
    .write_address(write_address[13]),
    .read_word(read_words[13])
  );

  deskew_lane u_deskew_lane_14 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[14]),
    .lane_valid(lane_valid[14]),
    .read_enable(band_read_enable[3]),
    .read_address(band_read_address[14]),
    .write_address(write_address[14]),
    .read_word(read_words[14])
  );

  deskew_lane u_deskew_lane_15 (
    .clk(clk),
    .reset(logic_reset),
    .lane_data(lane_data[15]),
    .lane_valid(lane_valid[15]),
    .read_enable(band_read_enable[3]),
    .read_address(band_read_address[15]),
    .write_address(write_address[15]),
    .read_word(read_words[15])
  );

  // tags for the marker search and the alignment check
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tags
    assign write_tags[lane] = {lane_data[lane][BIT_LOCK], lane_data[lane][BIT_OS_EIEOS], lane_data[lane][BIT_BLOCK_START]};
    assign read_tags[lane] = {read_words[lane][BIT_LOCK], read_words[lane][BIT_OS_SDS], read_words[lane][BIT_OS_EIEOS], read_words[lane][BIT_OS_SKP], read_words[lane][BIT_BLOCK_START]};
  end

  deskew_control u_deskew_control (
    .clk(clk),
    .reset(logic_reset),
    .lane_valid(lane_valid),
    .write_tags(write_tags),
    .write_address(write_address),
    .lane_down(lane_down),
    .lane_overflow(lane_overflow),
    .read_tags(read_tags),
    .room_one(room_one),
    .room_two(room_two),
    .underrun(underrun),
    .stage_valid(stage_valid),
    .ready_reference(tx_ready[REFERENCE_LANE]),
    .lane_hold(lane_hold),
    .band_read_enable(band_read_enable),
    .band_read_address(band_read_address),
    .read_issue(read_issue),
    .ram_valid(ram_valid),
    .read_valid(read_valid),
    .locked(locked),
    .tx_enable(tx_enable),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .lock_drop(lock_drop)
  );

  skp_regen #(
    .REFERENCE_LANE(REFERENCE_LANE)
  ) u_skp_regen (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .tx_enable(tx_enable),
    .read_valid(read_valid),
    .read_words(read_words),
    .fifo_count(fifo_count),
    .room_four(room_four),
    .forward_words(forward_words),
    .forward_valid(forward_valid),
    .skid_valid(skid_valid),
    .stage_valid(stage_valid),
    .skp_add(skp_add),
    .skp_remove(skp_remove)
  );

  // re-scrambling into the stage register
  scrambler #(
    .LANE(0)
  ) u_scrambler_0 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[0]),
    .stage_data(stage_data[0]),
    .stage_sync(stage_sync[0])
  );

  scrambler #(
    .LANE(1)
  ) u_scrambler_1 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[1]),
    .stage_data(stage_data[1]),
    .stage_sync(stage_sync[1])
  );

  scrambler #(
    .LANE(2)
  ) u_scrambler_2 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[2]),
    .stage_data(stage_data[2]),
    .stage_sync(stage_sync[2])
  );

  scrambler #(
    .LANE(3)
  ) u_scrambler_3 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[3]),
    .stage_data(stage_data[3]),
    .stage_sync(stage_sync[3])
  );

  scrambler #(
    .LANE(4)
  ) u_scrambler_4 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[4]),
    .stage_data(stage_data[4]),
    .stage_sync(stage_sync[4])
  );

  scrambler #(
    .LANE(5)
  ) u_scrambler_5 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[5]),
    .stage_data(stage_data[5]),
    .stage_sync(stage_sync[5])
  );

  scrambler #(
    .LANE(6)
  ) u_scrambler_6 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[6]),
    .stage_data(stage_data[6]),
    .stage_sync(stage_sync[6])
  );

  scrambler #(
    .LANE(7)
  ) u_scrambler_7 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[7]),
    .stage_data(stage_data[7]),
    .stage_sync(stage_sync[7])
  );

  scrambler #(
    .LANE(8)
  ) u_scrambler_8 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[8]),
    .stage_data(stage_data[8]),
    .stage_sync(stage_sync[8])
  );

  scrambler #(
    .LANE(9)
  ) u_scrambler_9 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[9]),
    .stage_data(stage_data[9]),
    .stage_sync(stage_sync[9])
  );

  scrambler #(
    .LANE(10)
  ) u_scrambler_10 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[10]),
    .stage_data(stage_data[10]),
    .stage_sync(stage_sync[10])
  );

  scrambler #(
    .LANE(11)
  ) u_scrambler_11 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[11]),
    .stage_data(stage_data[11]),
    .stage_sync(stage_sync[11])
  );

  scrambler #(
    .LANE(12)
  ) u_scrambler_12 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[12]),
    .stage_data(stage_data[12]),
    .stage_sync(stage_sync[12])
  );

  scrambler #(
    .LANE(13)
  ) u_scrambler_13 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[13]),
    .stage_data(stage_data[13]),
    .stage_sync(stage_sync[13])
  );

  scrambler #(
    .LANE(14)
  ) u_scrambler_14 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[14]),
    .stage_data(stage_data[14]),
    .stage_sync(stage_sync[14])
  );

  scrambler #(
    .LANE(15)
  ) u_scrambler_15 (
    .clk(clk),
    .reset(logic_reset),
    .locked(locked),
    .word_valid(forward_valid),
    .word(forward_words[15]),
    .stage_data(stage_data[15]),
    .stage_sync(stage_sync[15])
  );

  // TX staging and TX registers
  tx_staging u_tx_staging_0 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[0]),
    .stage_sync(stage_sync[0]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[0]),
    .tx_data(tx_data[0]),
    .tx_sync(tx_sync[0]),
    .tx_valid(tx_valid[0]),
    .fifo_count(fifo_count[0]),
    .credit(credit[0]),
    .room_one(room_one[0]),
    .room_two(room_two[0]),
    .room_four(room_four[0]),
    .underrun(underrun[0])
  );

  tx_staging u_tx_staging_1 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[1]),
    .stage_sync(stage_sync[1]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[1]),
    .tx_data(tx_data[1]),
    .tx_sync(tx_sync[1]),
    .tx_valid(tx_valid[1]),
    .fifo_count(fifo_count[1]),
    .credit(credit[1]),
    .room_one(room_one[1]),
    .room_two(room_two[1]),
    .room_four(room_four[1]),
    .underrun(underrun[1])
  );

  tx_staging u_tx_staging_2 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[2]),
    .stage_sync(stage_sync[2]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[2]),
    .tx_data(tx_data[2]),
    .tx_sync(tx_sync[2]),
    .tx_valid(tx_valid[2]),
    .fifo_count(fifo_count[2]),
    .credit(credit[2]),
    .room_one(room_one[2]),
    .room_two(room_two[2]),
    .room_four(room_four[2]),
    .underrun(underrun[2])
  );

  tx_staging u_tx_staging_3 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[3]),
    .stage_sync(stage_sync[3]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[3]),
    .tx_data(tx_data[3]),
    .tx_sync(tx_sync[3]),
    .tx_valid(tx_valid[3]),
    .fifo_count(fifo_count[3]),
    .credit(credit[3]),
    .room_one(room_one[3]),
    .room_two(room_two[3]),
    .room_four(room_four[3]),
    .underrun(underrun[3])
  );

  tx_staging u_tx_staging_4 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[4]),
    .stage_sync(stage_sync[4]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[4]),
    .tx_data(tx_data[4]),
    .tx_sync(tx_sync[4]),
    .tx_valid(tx_valid[4]),
    .fifo_count(fifo_count[4]),
    .credit(credit[4]),
    .room_one(room_one[4]),
    .room_two(room_two[4]),
    .room_four(room_four[4]),
    .underrun(underrun[4])
  );

  tx_staging u_tx_staging_5 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[5]),
    .stage_sync(stage_sync[5]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[5]),
    .tx_data(tx_data[5]),
    .tx_sync(tx_sync[5]),
    .tx_valid(tx_valid[5]),
    .fifo_count(fifo_count[5]),
    .credit(credit[5]),
    .room_one(room_one[5]),
    .room_two(room_two[5]),
    .room_four(room_four[5]),
    .underrun(underrun[5])
  );

  tx_staging u_tx_staging_6 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[6]),
    .stage_sync(stage_sync[6]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[6]),
    .tx_data(tx_data[6]),
    .tx_sync(tx_sync[6]),
    .tx_valid(tx_valid[6]),
    .fifo_count(fifo_count[6]),
    .credit(credit[6]),
    .room_one(room_one[6]),
    .room_two(room_two[6]),
    .room_four(room_four[6]),
    .underrun(underrun[6])
  );

  tx_staging u_tx_staging_7 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[7]),
    .stage_sync(stage_sync[7]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[7]),
    .tx_data(tx_data[7]),
    .tx_sync(tx_sync[7]),
    .tx_valid(tx_valid[7]),
    .fifo_count(fifo_count[7]),
    .credit(credit[7]),
    .room_one(room_one[7]),
    .room_two(room_two[7]),
    .room_four(room_four[7]),
    .underrun(underrun[7])
  );

  tx_staging u_tx_staging_8 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[8]),
    .stage_sync(stage_sync[8]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[8]),
    .tx_data(tx_data[8]),
    .tx_sync(tx_sync[8]),
    .tx_valid(tx_valid[8]),
    .fifo_count(fifo_count[8]),
    .credit(credit[8]),
    .room_one(room_one[8]),
    .room_two(room_two[8]),
    .room_four(room_four[8]),
    .underrun(underrun[8])
  );

  tx_staging u_tx_staging_9 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[9]),
    .stage_sync(stage_sync[9]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[9]),
    .tx_data(tx_data[9]),
    .tx_sync(tx_sync[9]),
    .tx_valid(tx_valid[9]),
    .fifo_count(fifo_count[9]),
    .credit(credit[9]),
    .room_one(room_one[9]),
    .room_two(room_two[9]),
    .room_four(room_four[9]),
    .underrun(underrun[9])
  );

  tx_staging u_tx_staging_10 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[10]),
    .stage_sync(stage_sync[10]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[10]),
    .tx_data(tx_data[10]),
    .tx_sync(tx_sync[10]),
    .tx_valid(tx_valid[10]),
    .fifo_count(fifo_count[10]),
    .credit(credit[10]),
    .room_one(room_one[10]),
    .room_two(room_two[10]),
    .room_four(room_four[10]),
    .underrun(underrun[10])
  );

  tx_staging u_tx_staging_11 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[11]),
    .stage_sync(stage_sync[11]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[11]),
    .tx_data(tx_data[11]),
    .tx_sync(tx_sync[11]),
    .tx_valid(tx_valid[11]),
    .fifo_count(fifo_count[11]),
    .credit(credit[11]),
    .room_one(room_one[11]),
    .room_two(room_two[11]),
    .room_four(room_four[11]),
    .underrun(underrun[11])
  );

  tx_staging u_tx_staging_12 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[12]),
    .stage_sync(stage_sync[12]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[12]),
    .tx_data(tx_data[12]),
    .tx_sync(tx_sync[12]),
    .tx_valid(tx_valid[12]),
    .fifo_count(fifo_count[12]),
    .credit(credit[12]),
    .room_one(room_one[12]),
    .room_two(room_two[12]),
    .room_four(room_four[12]),
    .underrun(underrun[12])
  );

  tx_staging u_tx_staging_13 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[13]),
    .stage_sync(stage_sync[13]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[13]),
    .tx_data(tx_data[13]),
    .tx_sync(tx_sync[13]),
    .tx_valid(tx_valid[13]),
    .fifo_count(fifo_count[13]),
    .credit(credit[13]),
    .room_one(room_one[13]),
    .room_two(room_two[13]),
    .room_four(room_four[13]),
    .underrun(underrun[13])
  );

  tx_staging u_tx_staging_14 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[14]),
    .stage_sync(stage_sync[14]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[14]),
    .tx_data(tx_data[14]),
    .tx_sync(tx_sync[14]),
    .tx_valid(tx_valid[14]),
    .fifo_count(fifo_count[14]),
    .credit(credit[14]),
    .room_one(room_one[14]),
    .room_two(room_two[14]),
    .room_four(room_four[14]),
    .underrun(underrun[14])
  );

  tx_staging u_tx_staging_15 (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .locked(locked),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data[15]),
    .stage_sync(stage_sync[15]),
    .read_issue(read_issue),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_run(tx_run),
    .start_slot(start_slot),
    .tx_ready(tx_ready[15]),
    .tx_data(tx_data[15]),
    .tx_sync(tx_sync[15]),
    .tx_valid(tx_valid[15]),
    .fifo_count(fifo_count[15]),
    .credit(credit[15]),
    .room_one(room_one[15]),
    .room_two(room_two[15]),
    .room_four(room_four[15]),
    .underrun(underrun[15])
  );

  // TX ports
  assign tx_ready[0] = tx_ready_0;
  assign tx_ready[1] = tx_ready_1;
  assign tx_ready[2] = tx_ready_2;
  assign tx_ready[3] = tx_ready_3;
  assign tx_ready[4] = tx_ready_4;
  assign tx_ready[5] = tx_ready_5;
  assign tx_ready[6] = tx_ready_6;
  assign tx_ready[7] = tx_ready_7;
  assign tx_ready[8] = tx_ready_8;
  assign tx_ready[9] = tx_ready_9;
  assign tx_ready[10] = tx_ready_10;
  assign tx_ready[11] = tx_ready_11;
  assign tx_ready[12] = tx_ready_12;
  assign tx_ready[13] = tx_ready_13;
  assign tx_ready[14] = tx_ready_14;
  assign tx_ready[15] = tx_ready_15;

  assign tx_data_0 = tx_data[0];
  assign tx_sync_0 = tx_sync[0];
  assign tx_valid_0 = tx_valid[0];
  assign tx_data_1 = tx_data[1];
  assign tx_sync_1 = tx_sync[1];
  assign tx_valid_1 = tx_valid[1];
  assign tx_data_2 = tx_data[2];
  assign tx_sync_2 = tx_sync[2];
  assign tx_valid_2 = tx_valid[2];
  assign tx_data_3 = tx_data[3];
  assign tx_sync_3 = tx_sync[3];
  assign tx_valid_3 = tx_valid[3];
  assign tx_data_4 = tx_data[4];
  assign tx_sync_4 = tx_sync[4];
  assign tx_valid_4 = tx_valid[4];
  assign tx_data_5 = tx_data[5];
  assign tx_sync_5 = tx_sync[5];
  assign tx_valid_5 = tx_valid[5];
  assign tx_data_6 = tx_data[6];
  assign tx_sync_6 = tx_sync[6];
  assign tx_valid_6 = tx_valid[6];
  assign tx_data_7 = tx_data[7];
  assign tx_sync_7 = tx_sync[7];
  assign tx_valid_7 = tx_valid[7];
  assign tx_data_8 = tx_data[8];
  assign tx_sync_8 = tx_sync[8];
  assign tx_valid_8 = tx_valid[8];
  assign tx_data_9 = tx_data[9];
  assign tx_sync_9 = tx_sync[9];
  assign tx_valid_9 = tx_valid[9];
  assign tx_data_10 = tx_data[10];
  assign tx_sync_10 = tx_sync[10];
  assign tx_valid_10 = tx_valid[10];
  assign tx_data_11 = tx_data[11];
  assign tx_sync_11 = tx_sync[11];
  assign tx_valid_11 = tx_valid[11];
  assign tx_data_12 = tx_data[12];
  assign tx_sync_12 = tx_sync[12];
  assign tx_valid_12 = tx_valid[12];
  assign tx_data_13 = tx_data[13];
  assign tx_sync_13 = tx_sync[13];
  assign tx_valid_13 = tx_valid[13];
  assign tx_data_14 = tx_data[14];
  assign tx_sync_14 = tx_sync[14];
  assign tx_valid_14 = tx_valid[14];
  assign tx_data_15 = tx_data[15];
  assign tx_sync_15 = tx_sync[15];
  assign tx_valid_15 = tx_valid[15];

  // configuration
  config_engine u_config_engine (
    .clk(clk),
    .reset(logic_reset),
    .port_reset(port_reset),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .quad_reg_valid(quad_reg_valid),
    .top_reg_valid(top_reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .quad_reg_rdata(quad_reg_rdata),
    .quad_reg_ack(quad_reg_ack),
    .top_reg_rdata(top_reg_rdata),
    .top_reg_ack(top_reg_ack)
  );

  top_registers u_top_registers (
    .clk(clk),
    .reset(logic_reset),
    .access_valid(top_reg_valid),
    .access_write(reg_write),
    .access_address(reg_address),
    .access_wdata(reg_wdata),
    .access_rdata(top_reg_rdata),
    .access_ack(top_reg_ack),
    .locked(locked),
    .tx_enable(tx_enable),
    .lane_down(lane_down),
    .lock_drop(lock_drop),
    .skp_add(skp_add),
    .skp_remove(skp_remove),
    .tx_ready(tx_ready),
    .underrun(underrun)
  );

  // reverse-direction lane bus
  pass_through #(
    .WIDTH(PASS_BITS)
  ) u_pass_through (
    .clk(clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // check the staging credit loop while locked
  logic [2:0] in_flight;
  logic [3:0] fullest;
  logic [3:0] lowest_credit;

  always_comb begin
    in_flight = 3'(read_issue) + 3'(ram_valid) + 3'(read_valid) + 3'(skid_valid) + 3'(stage_valid);
    fullest = '0;
    lowest_credit = 4'(STAGING_DEPTH);
    for (int lane = 0; lane < LANES; lane++) begin
      if (fifo_count[lane] > fullest) begin
        fullest = fifo_count[lane];
      end
      if (credit[lane] < lowest_credit) begin
        lowest_credit = credit[lane];
      end
    end
  end

  // Check room counting once reset has acted. The first 16 edges come before
  // that from a random start, so the check waits for them.
  assert property (@(posedge clk) disable iff ((logic_reset !== 1'b0) || (locked !== 1'b1))
    $past(1'b1, 16) |-> (int'(lowest_credit) - int'(read_issue)) + int'(in_flight) + int'(fullest) == STAGING_DEPTH);

endmodule
