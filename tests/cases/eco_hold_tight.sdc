# hold uncertainty 15 ps above the 8 ps of the constraints
set_clock_uncertainty -hold 23 [all_clocks]
