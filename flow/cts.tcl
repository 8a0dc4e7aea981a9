source flow/load.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/timing.tcl
read_db $::env(SLICE_BUILD)/3_place.odb
set reports $::env(SLICE_BUILD)/logs
set block [ord::get_db_block]

read_constraints
unset_case_analysis [get_ports scan_en]
source $::env(ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SLICE_ROUTE_SIGNAL_LAYERS) -clock $::env(SLICE_ROUTE_CLOCK_LAYERS)
set_dont_use $::env(SLICE_DONT_USE)

proc banks {} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend found $instance
    }
  }
  return $found
}

# The tree builder would put the banks on a macro tree of their own, balanced apart from
# their collars, so their clock pins stay off the tree until it is built.
set bank_clock [[$block findBTerm clk] getNet]
foreach bank [banks] {
  [$bank findITerm clk] disconnect
}

clock_tree_synthesis -root_buf $::env(SLICE_CTS_ROOT_BUFFER) -buf_list $::env(SLICE_CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Handles print as addresses, which change from run to run, so objects are ordered by name.
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# bank branches
proc register_drivers {bank} {
  set flops {}
  foreach terminal [$bank getITerms] {
    if {![$terminal isInputSignal] || [[$terminal getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$terminal getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set instance [$driver getInst]
      if {[cell_kind [$instance getMaster]] eq "flop"} {
        lappend flops $instance
        break
      }
      set input [lindex [input_terms $instance] 0]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lsort -unique -command by_name $flops]
}

# capture clock latency in ps at the fast corner, as a hold check sees it
proc clock_delay {pins} {
  set ends [find_timing_paths -to $pins -path_delay min -scenes fast -group_path_count 1]
  if {![llength $ends]} {
    error "no hold check at [get_full_name [lindex $pins 0]]"
  }
  return [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
}

proc bank_pins {bank} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

# nearest net above the collar's clock gates that no gate stops
proc ungated_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set instance [$driver getInst]
    if {[cell_kind [$instance getMaster]] eq "clock gate"} {
      return [[$instance findITerm CLK] getNet]
    }
    set net [[lindex [input_terms $instance] 0] getNet]
  }
}

# Each bank is clocked from the net above its collar's clock gates, from a net higher up or through
# buffers beside its clock pin, whichever comes closest to the offset at the fast corner.
set offset $::env(SLICE_CTS_BANK_OFFSET)
set branch_buffer [[ord::get_db] findMaster $::env(SLICE_CTS_BANK_BUFFER)]
set summary [open $reports/4_cts_banks.rpt w]
set index 0
foreach bank [banks] {
  set flops [register_drivers $bank]
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [clock_delay [get_pins [$flop getName]/D]]}]
  }
  set collar [expr {$total / [llength $flops]}]
  set source [ungated_net [lindex $flops 0]]
  set clock_pin [$bank findITerm clk]
  $clock_pin connect $source
  set early [expr {$collar - [clock_delay [bank_pins $bank]]}]
  while {$early < $offset && [driver_of $source] ne "NULL"} {
    set parent [[lindex [input_terms [[driver_of $source] getInst]] 0] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    set earlier [expr {$collar - [clock_delay [bank_pins $bank]]}]
    if {abs($earlier - $offset) >= abs($early - $offset)} {
      $clock_pin disconnect
      $clock_pin connect $source
      break
    }
    set source $parent
    set early $earlier
  }
  set buffers 0
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [$pin_box yMin]
  set x [expr {$x < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 ? $x + 3000 : $x - 3000}]
  while {$buffers < 3} {
    set buffer [odb::dbInst_create $block $branch_buffer "bank_clock_buffer_${index}_${buffers}"]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [expr {$collar - [clock_delay [bank_pins $bank]]}]
    if {abs($later - $offset) >= abs($early - $offset)} {
      $clock_pin disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $clock_pin connect $source
      break
    }
    set source $net
    set early $later
    incr buffers
  }
  estimate_parasitics -placement
  set line [format "%s: collar %.1f ps, bank %.1f ps early at the fast corner, %d buffers from %s" \
    [$bank getName] $collar $early $buffers [$source getName]]
  puts $summary $line
  puts $line
  incr index
}
close $summary

# Port budgets now follow the built tree.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
detailed_placement

report_stage_timing tree $reports/4_cts_tree_timing.rpt

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SLICE_SETUP_MARGIN) -verbose

# Hold repair may use the kit's delay cells, which the list of cells not to use bars elsewhere,
# since one of them stands for several buffers.
unset_dont_use $::env(SLICE_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN) -max_buffer_percent $::env(SLICE_HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(SLICE_DONT_USE)
detailed_placement
check_placement -verbose

write_db $::env(SLICE_BUILD)/4_cts.odb

# reports with scan_en free, as repaired
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
}
report_stage_timing cts $reports/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $reports/4_cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
report_cell_counts $reports/4_cts_cells.rpt
