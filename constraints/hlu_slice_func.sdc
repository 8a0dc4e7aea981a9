# Loader slice, functional mode; read before hlu_slice_common.sdc

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
