/^  assign events\[STAT_REQUESTS\] = request_valid_q;$/c\
  logic request_counted_q;\
  always_ff @(posedge clk) request_counted_q <= request_valid_q \& cfg.enable;\
  assign events[STAT_REQUESTS] = request_counted_q;
