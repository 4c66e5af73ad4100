// Configuration packet engine
module config_engine
  import retimer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic [31:0]            cfg_in_data,
  input  logic                   cfg_in_valid,
  output logic                   cfg_in_ready,
  output logic [31:0]            cfg_out_data,
  output logic                   cfg_out_valid,
  input  logic                   cfg_out_ready,
  output logic [QUADS-1:0]       quad_reg_valid,
  output logic                   top_reg_valid,
  output logic                   reg_write,
  output logic [7:0]             reg_address,
  output logic [31:0]            reg_wdata,
  input  logic [QUADS-1:0][31:0] quad_reg_rdata,
  input  logic [QUADS-1:0]       quad_reg_ack,
  input  logic [31:0]            top_reg_rdata,
  input  logic                   top_reg_ack
);

  localparam logic [3:0] OPCODE_READ = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;
  localparam logic [3:0] STATUS_READ_DONE = 4'h8;
  localparam logic [3:0] STATUS_WRITE_DONE = 4'h9;
  localparam logic [3:0] STATUS_ERROR = 4'hE;
  localparam logic [7:0] TARGET_TOP = 8'h10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_DATA,
    STATE_WAIT,
    STATE_RESPOND,
    STATE_HEADER
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [31:0] header;
  logic [31:0] read_data;
  logic        in_accept;
  logic        out_accept;
  logic        is_read;
  logic        is_write;
  logic        quad_hit;
  logic        top_hit;
  logic        request_error;
  logic        start_access;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [1:0]  quad_index;
  logic [3:0]  status;

  // decode the held header
  assign is_read = header[31:28] == OPCODE_READ;
  assign is_write = header[31:28] == OPCODE_WRITE;
  assign quad_hit = (header[15:10] == 6'd0) && (header[7:6] == 2'b00);
  assign top_hit = header[15:8] == TARGET_TOP;
  assign quad_index = header[9:8];
  assign request_error = !(is_read || is_write) || (header[23:16] != 8'd0) || !(quad_hit || top_hit);
  assign status = request_error ? STATUS_ERROR : (is_read ? STATUS_READ_DONE : STATUS_WRITE_DONE);

  assign in_accept = cfg_in_valid && cfg_in_ready;
  assign out_accept = cfg_out_valid && cfg_out_ready;

  assign access_ack = top_hit ? top_reg_ack : quad_reg_ack[quad_index];
  assign access_rdata = top_hit ? top_reg_rdata : quad_reg_rdata[quad_index];

  // one request at a time
  always_comb begin
    state_next = state;
    start_access = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (in_accept) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (is_write) begin
          state_next = STATE_DATA;
        end else if (request_error) begin
          state_next = STATE_RESPOND;
        end else begin
          state_next = STATE_WAIT;
          start_access = 1'b1;
        end
      end
      STATE_DATA: begin
        if (in_accept) begin
          if (request_error) begin
            state_next = STATE_RESPOND;
          end else begin
            state_next = STATE_WAIT;
            start_access = 1'b1;
          end
        end
      end
      STATE_WAIT: begin
        if (access_ack) begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_RESPOND: begin
        if (!cfg_out_valid) begin
          state_next = STATE_HEADER;
        end
      end
      STATE_HEADER: begin
        if (out_accept) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // capture the header and the read data
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && in_accept) begin
      header <= cfg_in_data;
    end
    if ((state == STATE_WAIT) && access_ack) begin
      read_data <= access_rdata;
    end
  end

  // drive the register bus, one-cycle request
  always_ff @(posedge clk) begin
    if (reset) begin
      quad_reg_valid <= '0;
      top_reg_valid <= 1'b0;
    end else begin
      for (int quad = 0; quad < QUADS; quad++) begin
        quad_reg_valid[quad] <= start_access && quad_hit && (quad_index == 2'(quad));
      end
      top_reg_valid <= start_access && top_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      reg_write <= is_write;
      reg_address <= header[7:0];
    end
    if ((state == STATE_DATA) && in_accept) begin
      reg_wdata <= cfg_in_data;
    end
  end

  // ready for a header when idle, and for the data word of a write
  always_ff @(posedge clk) begin
    if (port_reset) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= (state_next == STATE_IDLE) || (state_next == STATE_DATA);
    end
  end

  // response header, then read data
  always_ff @(posedge clk) begin
    if (port_reset) begin
      cfg_out_valid <= 1'b0;
    end else if ((state == STATE_RESPOND) && !cfg_out_valid) begin
      cfg_out_valid <= 1'b1;
    end else if (out_accept && !((state == STATE_HEADER) && is_read && !request_error)) begin
      cfg_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_RESPOND) && !cfg_out_valid) begin
      cfg_out_data <= {status, header[27:24], 8'd0, header[15:0]};
    end else if (out_accept && (state == STATE_HEADER)) begin
      cfg_out_data <= read_data;
    end
  end

endmodule
