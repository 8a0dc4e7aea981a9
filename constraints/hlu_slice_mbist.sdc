# Loader slice, at-speed MBIST mode; read before hlu_slice_common.sdc

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off during the memory test.
set_case_analysis 0 [get_ports scan_en]

# The top holds bist_cmd_hold high from the launch to the last result, so the banks stay with MBIST here.
# Its rise and fall, the handover, are timed in functional mode.
set_case_analysis 1 [get_ports bist_cmd_hold]
