source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(TOP_BUILD)/3_place.odb
set reports $::env(TOP_BUILD)/logs

read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(TOP_ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# The slices' clock pins are sinks with the insertion delay that their view states, so the tree
# builder balances the top's registers against the slices' own.
clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets now follow the built tree.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing tree $reports/4_cts_tree_timing.rpt

# setup repair in functional mode, hold with scan_en free
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(TOP_DONT_USE)
detailed_placement
check_placement -verbose

write_db $::env(TOP_BUILD)/4_cts.odb

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
# skew with the slices' own insertion delay counted, as the tree was balanced
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_clock_latency -include_internal_latency -scenes $scene
  report_clock_skew -setup -include_internal_latency -scenes $scene
  report_clock_skew -hold -include_internal_latency -scenes $scene
}
report_stage_timing cts $reports/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
report_cell_counts $reports/4_cts_cells.rpt
