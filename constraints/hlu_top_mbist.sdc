# Top, at-speed MBIST mode; read before hlu_top_common.sdc

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# port budgets in ps and loads in fF
set core_budget 364
set core_load 4
set link_budget 500
set link_load 10

# Scan shift is off during the memory test.
set_case_analysis 0 [get_ports scan_en]

# The controller holds bist_cmd_hold high at every slice from the drain to the last result, so the
# banks stay with MBIST, as in the slice's own MBIST mode. Its rise and fall are timed in func.
foreach slice [get_cells -filter "ref_name == hlu_slice" *] {
  set_case_analysis 1 [get_pins -of_objects $slice -filter "name == bist_cmd_hold"]
}
