// Clock gate cell simulation model
`timescale 1ps / 1fs
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// inverter, simulation model
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

// and-or, simulation model
module AO22x2_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
