# Loader slice ports and derates for every mode, read after the mode's clock

set period [get_property [get_clocks clk] period]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core link, halo output and write input
# The core abuts the north edge and takes 364 ps of each cycle. The top's port buffer and the
# on-chip variation on the top's deeper clock tree come out of the slice's share, so the slice
# is timed with 130 ps more outside: core_halo_ready with 21 ps of slack in the slice missed by
# 88.4 ps at the top (slice-signoff-4 and top-eval-5b), a share of 109 ps.
set core_budget [expr {364 + 130}]
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# spine: reset, wave requests, BIST bus and scan
# The spine register in the top sits next to the slice, so 40% of the period outside leaves
# the slice 60% for its own port logic.
set spine_budget [expr {0.4 * $period}]
set spine_inputs [get_ports -filter "direction == input" {rst_n wave_* bist_* scan_*}]
set spine_outputs [get_ports -filter "direction == output" {wave_* bist_* scan_*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is typical only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
