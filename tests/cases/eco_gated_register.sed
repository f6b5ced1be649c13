/^  assign cfg_loaded = loaded_q;$/c\
  logic cfg_taken_q;\
  always_ff @(posedge cfg_clk) cfg_taken_q <= loaded_q;\
  assign cfg_loaded = cfg_taken_q;
