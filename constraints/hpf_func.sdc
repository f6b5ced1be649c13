# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

source constraints/hpf_common.sdc

# functional mode
# test_mode = 0 selects the pll and ring_clk at the clock muxes and frees the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 opens the clock gates to their enables and deselects the scan inputs
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# snoop and promotion ports
set_input_delay {*}$core_arrival -max 500 [get_ports {snoop_valid snoop_addr[*] snoop_opcode[*] promo_ready}]
set_input_delay {*}$core_arrival -min 0 [get_ports {snoop_valid snoop_addr[*] snoop_opcode[*] promo_ready}]
set_output_delay {*}$core_arrival -max 500 [get_ports {snoop_ready promo_valid promo_page[*] promo_count[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {snoop_ready promo_valid promo_page[*] promo_count[*]}]

# read-return bus
set_input_delay {*}$core_arrival -max 400 [get_ports rbus_in_*]
set_input_delay {*}$core_arrival -min 0 [get_ports rbus_in_*]
set_output_delay {*}$core_arrival -max 450 [get_ports rbus_out_*]
set_output_delay {*}$core_arrival -min 0 [get_ports rbus_out_*]

# register ring
set_input_delay {*}$ring_arrival -max 2000 [get_ports {ring_in_* ring_node_id[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_* ring_node_id[*]}]
set_output_delay {*}$ring_arrival -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# scan ports
# scan_en = 0 leaves scan_in unused in this mode, so one core period only keeps its paths bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in[*]]
# scan_out carries the last flop of each chain, which nothing reads in this mode, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]

# crossings between core_clk and ring_clk
# Configuration and statistics cross by a four-phase handshake through two-flop synchronizers, so a bit only has to land within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same handshake in the other direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same in the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n only enters the core reset synchronizer, which asserts at once and releases on core_clk, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# no hold or removal check applies to an input that is synchronized
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n only enters the ring reset synchronizer, bounded as core_rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold or removal check applies to an input that is synchronized
set_false_path -hold -from [get_ports ring_rst_n]

# pll enable
# EN is an asynchronous control of the pll, driven from the ring register, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_pll/EN]
