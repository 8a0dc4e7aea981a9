source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(TOP_BUILD)/5_1_grt.odb
set reports $::env(TOP_BUILD)/logs

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(TOP_ASAP7)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# The router stops after a bounded number of iterations, so that a run that does not converge
# ends with its markers reported.
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -verbose 1
check_placement -verbose
write_db $::env(TOP_BUILD)/5_route.odb

# timing on extracted parasitics, in functional mode; the database is written first, since
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_ASAP7)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/5_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/5_route.spef
}
set_case_analysis 0 [get_ports scan_en]
report_stage_timing route $reports/5_route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/5_route_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
report_design_area
report_cell_counts $reports/5_route_cells.rpt
