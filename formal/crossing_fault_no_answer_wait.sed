s/^    crossing_reset_q <= reset_pending_q \&\& (.*);$/    crossing_reset_q <= reset_pending_q;/
