# Loader slice timing views for the top: the clock and the SRAM derate only

# No driving cell or port budget here: write_timing_model would add the clock port's driver into
# every arc, and the top brings its own budgets, uncertainty and OCV. scan_en stays free, so the
# views keep the scan arcs for the shift mode.
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks clk]

# The SRAM model is typical only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
