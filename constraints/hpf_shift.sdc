# shift clock
create_clock -name test_clk -period 10000 [get_ports test_clk]

source constraints/hpf_common.sdc

# shift mode
# test_mode = 1 puts test_clk on both functional trees, bypasses the pll and holds the reset synchronizers inactive
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, since a clock gate whose SE is held at 1 passes no clock edge in the timer
# and would leave its registers untimed. The mode then times the capture paths at test_clk as well
# as the chains.
# ring_clk is stopped while the chains shift, and the ring clock mux takes test_clk
set_case_analysis 0 [get_ports ring_clk]
# the tester holds the core reset inactive while the chains shift
set_case_analysis 1 [get_ports core_rst_n]
# the tester holds the ring reset inactive while the chains shift
set_case_analysis 1 [get_ports ring_rst_n]

# scan ports
# scan_in has no budget of its own, so one core period bounds its path to the first flop of each chain
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in[*]]
# scan_out has no budget of its own, so one core period bounds its path from the last flop of each chain
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]

# scan enable
# scan_en holds still while the chains shift, so one core period only keeps its paths bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]

# functional ports
# the functional inputs hold still while the chains shift, so one core period only keeps their paths bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports {snoop_valid snoop_addr[*] snoop_opcode[*] promo_ready rbus_in_* ring_in_* ring_node_id[*]}]
# the functional outputs are not sampled while the chains shift, so one core period only keeps their paths bounded
set_max_delay $core_period -ignore_clock_latency -to [get_ports {snoop_ready promo_valid promo_page[*] promo_count[*] rbus_out_* ring_out_*}]
