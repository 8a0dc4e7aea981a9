source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
source flow/scan.tcl
read_db $::env(TOP_BUILD)/4_1_tree.odb
set reports $::env(TOP_BUILD)/logs

read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(TOP_ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]

proc slices {} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend found $instance
    }
  }
  return $found
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a slice's clock pin in ps, as a check into the slice sees it
proc slice_clock_delay {slice scene} {
  set delay [expr {$scene eq "slow" ? "max" : "min"}]
  set ends [find_timing_paths -to [get_pins "[$slice getName]/wave_valid"] -path_delay $delay -scenes $scene \
    -group_path_count 1]
  if {![llength $ends]} {
    error "no check at [$slice getName]/wave_valid"
  }
  return [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
}

# the slice view's latest internal clock latency in ps
proc internal_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "$view states no clock tree latency"
  }
  return $latency
}

# a chain of buffers from a net, placed at one point; returns the chain's output net
proc buffer_chain {net count master name x y} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    set output [odb::dbNet_create $block "${name}_${index}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# A slice's registers run the view's internal latency behind its clock pin, more than the top's
# own tree can give a slice at the ends of the strip. So a root buffer of the slices' own is put at
# the clock port, the top's tree is moved behind a few buffers after it, and every slice is fed
# from that root by a trunk of repeaters of its own. A chain of buffers beside each slice's pin
# then takes up what is left.
set port_net [[$block findBTerm clk] getNet]
set loads {}
foreach terminal [$port_net getITerms] {
  if {[$terminal isInputSignal]} {
    lappend loads $terminal
  }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [$port_box xMin]
set root_y [expr {[[$block getCoreArea] yMin] + 1080}]
set trunk_buffer [[ord::get_db] findMaster $::env(TOP_CTS_TRUNK_BUFFER)]
set branch_buffer [[ord::get_db] findMaster $::env(TOP_CTS_SLICE_BUFFER)]
set root_net [buffer_chain $port_net 1 $trunk_buffer slice_clock_root $root_x $root_y]
set tree_net [buffer_chain $root_net $::env(TOP_CTS_ROOT_DELAY) $branch_buffer root_delay $root_x $root_y]
foreach terminal $loads {
  $terminal disconnect
  $terminal connect $tree_net
}

# Repeaters run along the spine from the root to below the slice's pin, then up to it.
set spacing [expr {int($::env(TOP_CTS_TRUNK_SPACING) * 1000)}]
foreach slice [slices] {
  set clock_pin [$slice findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set net $root_net
  set count [expr {abs($pin_x - $root_x) / $spacing}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$root_x + ($pin_x - $root_x) * $index / ($count + 1)}]
    set net [buffer_chain $net 1 $trunk_buffer "slice_clock_trunk_[$slice getId]_$index" $x $root_y]
  }
  $clock_pin connect $net
}
estimate_parasitics -placement

# Each slice's chain is set at the fast corner, where hold is checked, with its latest register a
# little ahead of the top's mean: the core link's hold into the slice then keeps its margin from
# the slice's own run, and setup has hundreds of ps to spare there. Every chain is corrected at
# once in each round, with the delay that each of its buffers was seen to add.
set internal [internal_latency $::env(TOP_SLICE_LIB_FAST)]
set target [expr {[mean_clock_arrival clk fast] - $internal - $::env(TOP_CTS_SLICE_LEAD)}]
set step $::env(TOP_CTS_SLICE_BUFFER_DELAY)
set chains {}
foreach slice [slices] {
  set clock_pin [$slice findITerm clk]
  dict set chains $slice [list [$clock_pin getNet] {} $step]
}
for {set round 0} {$round < $::env(TOP_CTS_SLICE_ROUNDS)} {incr round} {
  set changed 0
  dict for {slice chain} $chains {
    lassign $chain source buffers each
    set offset [expr {[slice_clock_delay $slice fast] - $target}]
    dict set chains $slice [list $source $buffers $each $offset]
    set change [expr {int(round(-$offset / $each))}]
    if {$change == 0 || [llength $buffers] + $change < 0} {
      continue
    }
    set clock_pin [$slice findITerm clk]
    set pin_box [$clock_pin getBBox]
    $clock_pin disconnect
    if {$change > 0} {
      set net $source
      if {[llength $buffers]} {
        set net [[[lindex $buffers end] findITerm Y] getNet]
      }
      for {set index 0} {$index < $change} {incr index} {
        set buffer [odb::dbInst_create $block $branch_buffer "slice_clock_[$slice getId]_[llength $buffers]"]
        set output [odb::dbNet_create $block "[$buffer getName]_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 1080}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set net $output
      }
    } else {
      for {set index 0} {$index < -$change} {incr index} {
        set buffer [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      set net $source
      if {[llength $buffers]} {
        set net [[[lindex $buffers end] findITerm Y] getNet]
      }
    }
    $clock_pin connect $net
    dict set chains $slice [list $source $buffers $each $offset $change]
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  dict for {slice chain} $chains {
    lassign $chain source buffers each offset change
    if {$change ne "" && $change != 0} {
      set seen [expr {([slice_clock_delay $slice fast] - $target - $offset) / $change}]
      set each [expr {min(40.0, max(5.0, $seen))}]
    }
    dict set chains $slice [list $source $buffers $each]
  }
}

set summary [open $reports/4_cts_slices.rpt w]
puts $summary [format "top's mean arrival %.1f ps at the fast corner, slice internal latency %.1f ps, lead %.1f ps" \
  [mean_clock_arrival clk fast] $internal $::env(TOP_CTS_SLICE_LEAD)]
dict for {slice chain} $chains {
  lassign $chain source buffers
  set line [format "%s: %d buffers from %s, clock pin %.1f ps fast (%+.1f ps from the target), %.1f ps slow" \
    [$slice getName] [llength $buffers] [$source getName] [slice_clock_delay $slice fast] \
    [expr {[slice_clock_delay $slice fast] - $target}] [slice_clock_delay $slice slow]]
  puts $summary $line
  puts $line
}
close $summary
detailed_placement

# Port budgets now follow the built tree.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing tree $reports/4_cts_tree_timing.rpt

# setup repair in functional mode, hold with scan_en free
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(TOP_DONT_USE)
detailed_placement
check_placement -verbose

write_db $::env(TOP_BUILD)/4_cts.odb

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
# skew with the slices' own insertion delay counted, as the tree was balanced
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_clock_latency -include_internal_latency -scenes $scene
  report_clock_skew -setup -include_internal_latency -scenes $scene
  report_clock_skew -hold -include_internal_latency -scenes $scene
}
report_stage_timing cts $reports/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
report_cell_counts $reports/4_cts_cells.rpt
