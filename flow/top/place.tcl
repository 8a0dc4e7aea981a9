source flow/top/load.tcl
source flow/scan.tcl
read_db $::env(TOP_BUILD)/2_floorplan.odb
set reports $::env(TOP_BUILD)/logs

read_constraints $::env(TOP_SDC)
if {![check_setup -verbose]} {
  error "the constraints leave paths unclocked or unconstrained"
}

source $::env(TOP_ASAP7)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# The flow leaves scan_en free, so that shift paths are timed and get hold repair later;
# each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan flops before placement, chains by placement
swap_scan_flops
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# A register that samples an input port stands at that port's pin. The placer pulled the reset's
# port register from the middle of the south edge to its loads at the west end, and the input
# then crossed half the strip inside its budget (-39.5 ps at global route, top-eval-5a). The
# search follows the buffers that timing-driven placement put on long input wires.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || ![llength [$port getBPins]]} {
    continue
  }
  set pin_box [$port getBBox]
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set instance [$load getInst]
      set master [$instance getMaster]
      set output [$instance findITerm Y]
      if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
        $instance setLocation [$pin_box xMin] [$pin_box yMin]
      } elseif {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
stitch_scan_chains $::env(TOP_SCAN_CHAINS) $::env(TOP_SCAN_MAX_LENGTH) $::env(TOP_BUILD)/scan_chains.txt \
  $::env(TOP_SCAN_FIRST)
if {![check_setup -verbose]} {
  error "scan left paths unclocked or unconstrained"
}

# Sign-off wants a buffer at every port that switches; each core-link buffer lands between
# its top pin and the slice pin straight below.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# electrical repair, legalisation, then setup repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Cloning on the scan_en tree can leave slow edges behind.
repair_design
detailed_placement
check_placement -verbose

# buffers added here get their supply pins too
global_connect
write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
write_verilog $::env(TOP_BUILD)/3_place.v

# reports in functional mode, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
