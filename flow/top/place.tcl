source flow/top/load.tcl
read_db $::env(TOP_BUILD)/2_floorplan.odb
set reports $::env(TOP_BUILD)/logs

read_constraints $::env(TOP_SDC)
if {![check_setup -verbose]} {
  error "the constraints leave paths unclocked or unconstrained"
}

source $::env(TOP_ASAP7)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# Sign-off wants a buffer at every port that switches; each core-link buffer lands between
# its top pin and the slice pin straight below. buffer_ports and repair_design skip a net under
# case analysis, so scan_en is free until setup repair, which is for the functional mode.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# electrical repair, legalisation, then setup repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area

write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
