// Partition lane word probe
module lane_word_probe;
  timeunit 1ps;
  timeprecision 1ps;

  // Hand every partition's lane outputs to the bench's lane word check. The
  // read registers change on the rising edge, so the falling edge sees each
  // word once.
  always @(negedge retimer_tb.core_clk) begin
    retimer_tb.lane_port(0, retimer_tb.dut.u_quad_0.lane_valid_0, retimer_tb.dut.u_quad_0.lane_data_0,
                         retimer_tb.dut.u_quad_0.lane_down_0, retimer_tb.dut.u_quad_0.lane_overflow_0,
                         retimer_tb.dut.u_quad_0.core_rst_n);
    retimer_tb.lane_port(1, retimer_tb.dut.u_quad_0.lane_valid_1, retimer_tb.dut.u_quad_0.lane_data_1,
                         retimer_tb.dut.u_quad_0.lane_down_1, retimer_tb.dut.u_quad_0.lane_overflow_1,
                         retimer_tb.dut.u_quad_0.core_rst_n);
    retimer_tb.lane_port(2, retimer_tb.dut.u_quad_0.lane_valid_2, retimer_tb.dut.u_quad_0.lane_data_2,
                         retimer_tb.dut.u_quad_0.lane_down_2, retimer_tb.dut.u_quad_0.lane_overflow_2,
                         retimer_tb.dut.u_quad_0.core_rst_n);
    retimer_tb.lane_port(3, retimer_tb.dut.u_quad_0.lane_valid_3, retimer_tb.dut.u_quad_0.lane_data_3,
                         retimer_tb.dut.u_quad_0.lane_down_3, retimer_tb.dut.u_quad_0.lane_overflow_3,
                         retimer_tb.dut.u_quad_0.core_rst_n);
    retimer_tb.lane_port(4, retimer_tb.dut.u_quad_1.lane_valid_0, retimer_tb.dut.u_quad_1.lane_data_0,
                         retimer_tb.dut.u_quad_1.lane_down_0, retimer_tb.dut.u_quad_1.lane_overflow_0,
                         retimer_tb.dut.u_quad_1.core_rst_n);
    retimer_tb.lane_port(5, retimer_tb.dut.u_quad_1.lane_valid_1, retimer_tb.dut.u_quad_1.lane_data_1,
                         retimer_tb.dut.u_quad_1.lane_down_1, retimer_tb.dut.u_quad_1.lane_overflow_1,
                         retimer_tb.dut.u_quad_1.core_rst_n);
    retimer_tb.lane_port(6, retimer_tb.dut.u_quad_1.lane_valid_2, retimer_tb.dut.u_quad_1.lane_data_2,
                         retimer_tb.dut.u_quad_1.lane_down_2, retimer_tb.dut.u_quad_1.lane_overflow_2,
                         retimer_tb.dut.u_quad_1.core_rst_n);
    retimer_tb.lane_port(7, retimer_tb.dut.u_quad_1.lane_valid_3, retimer_tb.dut.u_quad_1.lane_data_3,
                         retimer_tb.dut.u_quad_1.lane_down_3, retimer_tb.dut.u_quad_1.lane_overflow_3,
                         retimer_tb.dut.u_quad_1.core_rst_n);
    retimer_tb.lane_port(8, retimer_tb.dut.u_quad_2.lane_valid_0, retimer_tb.dut.u_quad_2.lane_data_0,
                         retimer_tb.dut.u_quad_2.lane_down_0, retimer_tb.dut.u_quad_2.lane_overflow_0,
                         retimer_tb.dut.u_quad_2.core_rst_n);
    retimer_tb.lane_port(9, retimer_tb.dut.u_quad_2.lane_valid_1, retimer_tb.dut.u_quad_2.lane_data_1,
                         retimer_tb.dut.u_quad_2.lane_down_1, retimer_tb.dut.u_quad_2.lane_overflow_1,
                         retimer_tb.dut.u_quad_2.core_rst_n);
    retimer_tb.lane_port(10, retimer_tb.dut.u_quad_2.lane_valid_2, retimer_tb.dut.u_quad_2.lane_data_2,
                         retimer_tb.dut.u_quad_2.lane_down_2, retimer_tb.dut.u_quad_2.lane_overflow_2,
                         retimer_tb.dut.u_quad_2.core_rst_n);
    retimer_tb.lane_port(11, retimer_tb.dut.u_quad_2.lane_valid_3, retimer_tb.dut.u_quad_2.lane_data_3,
                         retimer_tb.dut.u_quad_2.lane_down_3, retimer_tb.dut.u_quad_2.lane_overflow_3,
                         retimer_tb.dut.u_quad_2.core_rst_n);
    retimer_tb.lane_port(12, retimer_tb.dut.u_quad_3.lane_valid_0, retimer_tb.dut.u_quad_3.lane_data_0,
                         retimer_tb.dut.u_quad_3.lane_down_0, retimer_tb.dut.u_quad_3.lane_overflow_0,
                         retimer_tb.dut.u_quad_3.core_rst_n);
    retimer_tb.lane_port(13, retimer_tb.dut.u_quad_3.lane_valid_1, retimer_tb.dut.u_quad_3.lane_data_1,
                         retimer_tb.dut.u_quad_3.lane_down_1, retimer_tb.dut.u_quad_3.lane_overflow_1,
                         retimer_tb.dut.u_quad_3.core_rst_n);
    retimer_tb.lane_port(14, retimer_tb.dut.u_quad_3.lane_valid_2, retimer_tb.dut.u_quad_3.lane_data_2,
                         retimer_tb.dut.u_quad_3.lane_down_2, retimer_tb.dut.u_quad_3.lane_overflow_2,
                         retimer_tb.dut.u_quad_3.core_rst_n);
    retimer_tb.lane_port(15, retimer_tb.dut.u_quad_3.lane_valid_3, retimer_tb.dut.u_quad_3.lane_data_3,
                         retimer_tb.dut.u_quad_3.lane_down_3, retimer_tb.dut.u_quad_3.lane_overflow_3,
                         retimer_tb.dut.u_quad_3.core_rst_n);
  end

  initial
    $display("probe: lane words of u_quad_0 to u_quad_3 checked against the model");

endmodule
