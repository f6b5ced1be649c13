s/^  assign load = req_sync \&\& !ack_q \&\& !rst \&\& !reset_pending_q;$/  assign load = req_sync \&\& !ack_q \&\& !rst;/
