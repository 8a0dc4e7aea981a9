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

# Placement and masters before the edits, so that every net whose pins the edits add or move is
# routed again.
set before {}
set masters {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# The margin covers the longer wires of the nets that are routed again after the edits.
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN) -cap_margin $::env(SLICE_ECO_SLEW_MARGIN) -verbose

# Setup in functional mode and hold with scan_en free, each to a margin that covers the change
# of routing that follows; the routed slice read -0.4 ps of setup (slice-route-4).
set_case_analysis 0 [get_ports scan_en]
if {[scene_slack slow max] < $::env(SLICE_ECO_SETUP_MARGIN)} {
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -verbose
}
unset_case_analysis [get_ports scan_en]
if {[tcl::mathfunc::min [scene_slack slow min] [scene_slack fast min]] < $::env(SLICE_ECO_HOLD_MARGIN)} {
  unset_dont_use $::env(SLICE_HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN) -max_buffer_percent $::env(SLICE_HOLD_BUFFER_PERCENT) -verbose
  set_dont_use $::env(SLICE_DONT_USE)
}

# Unchanged cells are locked while the new and resized ones are legalized. Left free, legalization
# shifted neighbours by up to 0.9 um.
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

set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$instance getLocation]
      && [dict get $masters $name] eq [[$instance getMaster] getName]} {
    continue
  }
  lappend changed $instance
}

# Once anything changed, every wire is taken up and the whole slice is routed again on the guides
# that global route left. With the old wires kept, the router stopped on an untouched register pin
# among them (DRT-1231 on a read-data register of slice-route-3, and on a skid register's scan pin
# of slice-route-5). From commit 88f1be6 to this one the stage
# counted these nets but no longer took up their wires, so slice-route-4's ECO routed around its
# old wiring.
set touched {}
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 8 "[llength $changed] cells added, resized or moved"
utl::info FLW 3 "[dict size $touched] nets routed again after the edits"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
if {[llength $changed]} {
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
}
check_placement -verbose
# buffers added here get their supply pins too
global_connect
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
# Timing in functional mode: with scan_en free the report counts the paths from the scan_en port to
# the scan flops' SE pins, which no mode times (-69.9 ps on slice-route-4).
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco $reports/5_2_eco_timing.rpt
report_cell_counts $reports/5_2_eco_cells.rpt
