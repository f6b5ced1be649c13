# core clock
# The period is set per level: a speed grade sets core_period (ps) before it reads these constraints.
if {![info exists core_period]} {
  set core_period 1000
}

# core_clk is created on the pll output pin, because the pll is a black box with no arc from its reference.
create_clock -name core_clk -period $core_period [get_pins u_pll/CLKOUT]
# the port is a forwarded copy of the pll output for the dram controller
create_generated_clock -name core_clk_out -source [get_pins u_pll/CLKOUT] -master_clock core_clk -divide_by 1 [get_ports core_clk_out]

# pll reference
# The pll multiplies its reference by ten.
create_clock -name ref_clk -period [expr {10 * $core_period}] [get_ports ref_clk]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram and pll views are typical only, so their delays carry 10%
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46 ctrl_pll} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# pll lock
# LOCK is asynchronous to every clock and only enters the reset and lock synchronizers, so one core period bounds it.
# The pll view launches it from REFCLK to give it a drive, so the bound starts at ref_clk and passes the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -through [get_pins u_pll/LOCK]
# no hold or removal check applies to a signal that is synchronized
set_false_path -hold -from [get_clocks ref_clk] -through [get_pins u_pll/LOCK]
