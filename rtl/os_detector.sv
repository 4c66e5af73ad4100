// Ordered-set detector
module os_detector
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] data,
  input  logic [1:0]  sync,
  input  logic        valid,
  input  logic        block_start,
  input  logic        skp_block,
  input  logic        lock,
  input  logic        skp_overrun,
  output logic        os_skp,
  output logic        os_eieos,
  output logic        os_eios,
  output logic        os_sds,
  output logic        os_ts1,
  output logic        os_ts2,
  output logic        skp_end,
  output logic        skp_err
);

  logic       ordered_set;
  logic [4:0] start_type;
  logic [4:0] type_reg;
  logic [4:0] block_type;
  logic       skp_end_symbol;

  // decode the first symbol of a block
  assign ordered_set = sync == SYNC_ORDERED_SET;
  assign start_type[0] = ordered_set && (data[7:0] == SYMBOL_EIEOS);
  assign start_type[1] = ordered_set && (data[7:0] == SYMBOL_EIOS);
  assign start_type[2] = ordered_set && (data[7:0] == SYMBOL_SDS);
  assign start_type[3] = ordered_set && (data[7:0] == SYMBOL_TS1);
  assign start_type[4] = ordered_set && (data[7:0] == SYMBOL_TS2);

  // keep the type for the rest of the block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      type_reg <= '0;
    end else if (valid && block_start) begin
      type_reg <= start_type;
    end
  end

  assign block_type = block_start ? start_type : type_reg;

  // tag words only under lock
  assign os_skp = lock && skp_block;
  assign os_eieos = lock && block_type[0];
  assign os_eios = lock && block_type[1];
  assign os_sds = lock && block_type[2];
  assign os_ts1 = lock && block_type[3];
  assign os_ts2 = lock && block_type[4];

  // check SKP contents
  assign skp_end_symbol = (data[7:0] == SYMBOL_SKP_END) || (data[7:0] == SYMBOL_SKP_END_CTL);
  assign skp_end = lock && skp_block && skp_end_symbol;
  assign skp_err = skp_overrun || (skp_block && !skp_end_symbol && (data != WORD_SKP));

endmodule
