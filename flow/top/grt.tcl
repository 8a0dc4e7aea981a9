source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(TOP_BUILD)/4_cts.odb
set reports $::env(TOP_BUILD)/logs

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(TOP_ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# global route; an overflow stops the stage
foreach {layer adjustment} $::env(TOP_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage_timing groute $reports/5_1_grt_timing.rpt

# Repair only what the routed estimate breaks: setup in functional mode, since scan_en
# switches at 100 MHz, and hold below its margin with scan_en at 0 and free.
set setup [scene_slack slow max]
unset_case_analysis [get_ports scan_en]
set hold [worst_hold]
set hold_margin $::env(TOP_HOLD_MARGIN)
if {$setup < 0 || $hold < $hold_margin} {
  global_route -start_incremental
  if {$setup < 0} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns 100 -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
    unset_case_analysis [get_ports scan_en]
  }
  if {$hold < $hold_margin} {
    repair_hold $hold_margin
    repair_input_hold $hold_margin grt_input_hold -global_routing
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  report_stage_timing groute-repair $reports/5_1_grt_repair_timing.rpt
  unset_case_analysis [get_ports scan_en]
}

# A detailed route from a design this far off would not converge.
set limit $::env(TOP_ROUTE_SLACK_LIMIT)
set_case_analysis 0 [get_ports scan_en]
set setup [scene_slack slow max]
set hold [worst_hold]
if {$setup < -$limit || $hold < -$limit} {
  error "global route leaves setup at $setup ps and hold at $hold ps, beyond $limit ps"
}

# buffers added here get their supply pins too
global_connect
write_db $::env(TOP_BUILD)/5_1_grt.odb
