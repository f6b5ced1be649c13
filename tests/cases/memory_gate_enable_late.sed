# the single-port wrapper's gate takes ce one cycle late, from a flop on clk
s/\.enable(ce),/.enable(ce_late),/
/^  logic macro_clk;$/a\
  logic ce_late;\
\
  always_ff @(posedge clk)\
    ce_late <= ce;
