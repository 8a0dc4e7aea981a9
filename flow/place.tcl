source flow/load.tcl
source flow/scan.tcl
source flow/report.tcl
read_db $::env(SLICE_BUILD)/2_floorplan.odb
set reports $::env(SLICE_BUILD)/logs

read_constraints
if {![check_setup -verbose]} {
  error "the constraints leave paths unclocked or unconstrained"
}

# The flow leaves scan_en free, so that shift paths are timed and get hold repair later;
# each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

source $::env(ASAP7)/setRC.tcl
set_routing_layers -signal $::env(SLICE_ROUTE_SIGNAL_LAYERS) -clock $::env(SLICE_ROUTE_CLOCK_LAYERS)
set_dont_use $::env(SLICE_DONT_USE)

# scan flops before placement, so that the placer spreads their real area
swap_scan_flops
global_placement -timing_driven -density 0.62
stitch_scan_chains $::env(SLICE_SCAN_CHAINS) $::env(SLICE_SCAN_MAX_LENGTH) $::env(SLICE_BUILD)/scan_chains.txt
if {![check_setup -verbose]} {
  error "scan left paths unclocked or unconstrained"
}

# electrical repair and legalisation, then setup repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Cloning on the scan_en tree can leave slow edges behind.
repair_design
detailed_placement
check_placement -verbose

write_db $::env(SLICE_BUILD)/3_place.odb
write_def $::env(SLICE_BUILD)/3_place.def
write_verilog $::env(SLICE_BUILD)/3_place.v

# reports with scan_en free, as repaired
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_paths 10 $reports/3_place_worst_flow.rpt

# reports in functional mode, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_worst_paths 10 $reports/3_place_worst_func.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/3_place_paths_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
report_cell_counts $reports/3_place_cells.rpt
report_port_registers core_* $reports/3_place_port_registers.rpt
