# Top, scan shift mode at 100 MHz; read before hlu_top_common.sdc

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the tester's budget at every port
set core_budget 4000
set core_load 10
set link_budget 4000
set link_load 10

# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
