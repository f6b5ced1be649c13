s/^    if (rst || reset_pending_q) begin$/    if (rst) begin/
