# shift constraints as released up to 2.2: scan_en held at 1, which stops every clock gate in the timer
set_case_analysis 1 [get_ports scan_en]
