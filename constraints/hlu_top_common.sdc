# Top ports and derates for every mode, read after the mode's clock and budgets

# drivers and loads
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set link_inputs [get_ports -filter "direction == input" {rst_n disp_* scan_*}]
set link_outputs [get_ports -filter "direction == output" {disp_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load $core_load $core_outputs
set_load $link_load $link_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core links, one per slice
# The core abuts its slice, and the top's port buffer and wire come out of the slice's share.
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# dispatch link, reset and scan
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
