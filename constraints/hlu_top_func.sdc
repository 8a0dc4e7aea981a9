# Top, functional mode; read before hlu_top_common.sdc

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# port budgets in ps and loads in fF
set core_budget 364
set core_load 4
set link_budget 500
set link_load 10

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
