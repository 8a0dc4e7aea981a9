source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(TOP_BUILD)/5_route.odb
set reports $::env(TOP_BUILD)/logs
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(TOP_ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# extracted parasitics of the routed top, with scan_en free so that the shift nets count too
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/5_route.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical_before.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco-before $reports/5_2_eco_timing_before.rpt
unset_case_analysis [get_ports scan_en]

# Placement before the edits, so that every net whose pins the edits add or move is routed again.
set before {}
set masters {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# Slew and capacitance first, with a margin for the longer wires of the nets routed again, then
# hold below its margin with scan_en free.
global_route -start_incremental
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
if {[worst_hold] < 0} {
  repair_hold $::env(TOP_HOLD_MARGIN)
}
# Unchanged cells are locked while the new and resized ones are legalized. Left free, every one of
# the top's 21,020 cells moved by 0.2 um on average, and 12,142 nets had to be routed again.
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
utl::info FLW 7 "[llength $locked] unchanged cells held in place"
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
utl::info FLW 4 "[dict size $touched] nets routed again after the edits"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
check_placement -verbose
# buffers added here get their supply pins too
global_connect
write_db $::env(TOP_BUILD)/5_2_eco.odb

# timing on extracted parasitics; the database is written first, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_ASAP7)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/5_2_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/5_2_eco.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco $reports/5_2_eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/5_2_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_2_eco_hold_fast.rpt
report_cell_counts $reports/5_2_eco_cells.rpt
