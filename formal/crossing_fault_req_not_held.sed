s/^    req_q <= !ack_sync \&\& !reset_sync;$/    req_q <= !ack_sync;/
