// kit clock gate for the single-clock bank proofs, which take one solver step a cycle and cannot
// model a gated clock: it passes every edge, and the gating proof shows that the gated wrappers give
// the same read data
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
