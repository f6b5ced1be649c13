# the select inverter of u_core_clock_mux reads 0 in place of test_mode, so that the core tree
# takes the PLL clock OR test_clk in test mode (applied to hpf.sv and hpf_clock_mux.sv)
s/^module hpf_clock_mux (/module hpf_clock_mux #(parameter bit SELECT_STUCK = 1'b0) (/
/u_select_inv (/,/);/s/\.A(test_mode)/.A(SELECT_STUCK ? 1'b0 : test_mode)/
s/^  hpf_clock_mux u_core_clock_mux (/  hpf_clock_mux #(.SELECT_STUCK(1'b1)) u_core_clock_mux (/
