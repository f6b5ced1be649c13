# the select inverter of u_ring_clock_mux reads 0 in place of test_mode, so that the ring tree
# takes ring_clk OR test_clk in test mode (applied to hpf.sv and hpf_clock_mux.sv)
s/^module hpf_clock_mux (/module hpf_clock_mux #(parameter bit SELECT_STUCK = 1'b0) (/
/u_select_inv (/,/);/s/\.A(test_mode)/.A(SELECT_STUCK ? 1'b0 : test_mode)/
s/^  hpf_clock_mux u_ring_clock_mux (/  hpf_clock_mux #(.SELECT_STUCK(1'b1)) u_ring_clock_mux (/
