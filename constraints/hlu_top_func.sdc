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

# Setup from scan_in is timed in shift mode only. With scan_en at 0 every scan flop takes D, and each
# scan_in port reaches nothing but its chain's first scan input (a scan flop's SI, or a slice's
# scan_in and through it the slice's first SI): no value on scan_in is captured in this mode.
# make scan-chains proves both on the routed databases, with the scan flops' Liberty functions,
# and scan-chains-altered shows the proof failing on a bad netlist and a bad function. Hold from
# scan_in stays timed.
set_false_path -setup -from [get_ports scan_in*]
