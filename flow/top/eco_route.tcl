# Detailed route of the edited top (eco.tcl) on its guides, every wire new, and timing on its
# extracted parasitics
source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
set stage $::env(TOP_ECO_STAGE)
read_db $::env(TOP_BUILD)/${stage}_grt.odb
set reports $::env(TOP_BUILD)/logs

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(TOP_ASAP7)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -verbose 1
check_placement -verbose
write_db $::env(TOP_BUILD)/${stage}.odb

# timing on extracted parasitics; the database is written first, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_ASAP7)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/${stage}.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/${stage}.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco $reports/${stage}_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/${stage}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/${stage}_hold_fast.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/${stage}_hold_fast_shift.rpt
report_design_area
