source flow/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(SLICE_BUILD)/5_route.odb
set reports $::env(SLICE_BUILD)/logs
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
source $::env(ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SLICE_ROUTE_SIGNAL_LAYERS) -clock $::env(SLICE_ROUTE_CLOCK_LAYERS)
set_dont_use $::env(SLICE_DONT_USE)

# extracted parasitics of the routed slice, with scan_en free so that the shift nets count too
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SLICE_BUILD)/5_route.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical_before.rpt

# Placement before the edits, so that every net whose pins the edits add or move is routed again.
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getLocation]
}

# The margin covers the longer wires of the nets that are routed again after the edits.
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN) -cap_margin $::env(SLICE_ECO_SLEW_MARGIN) -verbose
detailed_placement
set touched {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$instance getLocation]} {
    continue
  }
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 3 "[dict size $touched] nets routed again after the edits"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
check_placement -verbose
write_db $::env(SLICE_BUILD)/5_2_eco.odb

# timing on extracted parasitics; the database is written first, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7)/rcx_patterns.rules
write_spef $::env(SLICE_BUILD)/5_2_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SLICE_BUILD)/5_2_eco.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical.rpt
report_stage_timing eco $reports/5_2_eco_timing.rpt
report_cell_counts $reports/5_2_eco_cells.rpt
