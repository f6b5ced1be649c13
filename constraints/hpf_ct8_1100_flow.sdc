# speed grade 1.1 GHz of the eight-bank derivative: the flow's constraints at a core period of 909 ps
set core_period 909
source constraints/hpf_flow.sdc

# ring ports in shift mode
# Shift mode bounds every path from or to a functional port by one core period, which for the ring
# ports is far tighter than their 2 ns budgets on ring_clk. The flow times one mode, so those bounds
# come in here on a virtual clock beside ring_clk, for placement and repair to see them.
create_clock -name ring_ports_shift -period $core_period
set_input_delay 0 -clock ring_ports_shift -add_delay [get_ports {ring_in_* ring_node_id[*]}]
set_output_delay 0 -clock ring_ports_shift -add_delay [get_ports ring_out_*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_ports_shift]
set_max_delay $core_period -ignore_clock_latency -to [get_clocks ring_ports_shift]
set_false_path -hold -from [get_clocks ring_ports_shift]
set_false_path -hold -to [get_clocks ring_ports_shift]
