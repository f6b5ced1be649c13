// read with read_verilog -formal, because the SystemVerilog reader has no global clock

// one bit held for one solver step
module crossing_step (
  input  d,
  output reg q
);

  initial q = 1'b0;

  always @($global_clock)
    q <= d;

endmodule

// kit clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  always @*
    if (!CLK)
      enable_q = ENA | SE;

  assign GCLK = CLK & enable_q;

endmodule
