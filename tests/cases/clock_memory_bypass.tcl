# one counter-table bank clocked past its gate, from the net that clocks the gate
set sram_clock [get_pins {u_core.u_ct_b[0].u_bank.u_sram.g_macro.u_macro/clk}]
set gate_clock [get_pins {u_core.u_ct_b[0].u_bank.u_sram.u_clock_gate.u_icg/CLK}]
disconnect_pin [get_nets -of_objects $sram_clock] $sram_clock
connect_pin [get_nets -of_objects $gate_clock] $sram_clock
