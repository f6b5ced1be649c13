# the branch of one bloom SRAM clocked about 75 ps early, as if the SRAM hung two buffer levels higher on the tree
set pin [get_pins {u_core.u_bloom_s2_b[0].u_bank.u_sram.g_macro.u_macro/clk}]
foreach level {1 2} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  set_assigned_delay -cell -from $pin -to $driver 0
}
