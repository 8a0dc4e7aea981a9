# Loader slice, scan shift mode at 100 MHz; read before hlu_slice_common.sdc

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
