s/^  assign events\[STAT_REQUESTS\] = request_valid_q;$/  assign events[STAT_REQUESTS] = request_valid_q \& cfg.enable;/
