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

# clock arrival at a slice's clock pin in ps, midway between the early and the late arrival as the
# signoff mean takes its registers': a setup check sees the early one and a hold check the late
proc slice_clock_delay {slice scene} {
  set sum 0.0
  foreach delay {max min} {
    set ends [find_timing_paths -to [get_pins "[$slice getName]/wave_valid"] -path_delay $delay -scenes $scene \
      -group_path_count 1]
    if {![llength $ends]} {
      error "no check at [$slice getName]/wave_valid"
    }
    set sum [expr {$sum + [[lindex $ends 0] target_clk_delay] * 1e12}]
  }
  return [expr {$sum / 2}]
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

# mean clock arrival in ps of the registers behind a net, at the fast corner (early) and the slow
# corner (late), as lists
proc register_arrivals {net} {
  set fast {}
  set slow {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} {
        continue
      }
      set instance [$terminal getInst]
      set output [$instance findITerm Y]
      if {$output eq "NULL"} {
        set output [$instance findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        continue
      }
      set pin [get_pins [$instance getName]/[[$terminal getMTerm] getName]]
      lappend fast [get_property $pin arrival_min_rise]
      lappend slow [get_property $pin arrival_max_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]]
}

# The slices' registers run the view's internal latency behind their clock pins, so a slice takes
# its clock from the trunk ahead of the top's registers. Each region's tap is held back by a chain
# of the trunk's buffers, and the slice beside it is fed from the same trunk leaf, in front of that
# chain: the clock paths of a slice and of the top's registers near it then part only there, which
# keeps the on-chip variation between them small.
set taps {}
foreach instance [$block getInsts] {
  if {[regexp {^clock_region_[0-9]+$} [$instance getName]]} {
    dict set taps $instance [[$instance findITerm A] getNet]
  }
}

# Handles print as addresses, which change from run to run, so objects are ordered by name.
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# each slice on the trunk leaf nearest its clock pin
proc driver_x {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} {
      return [lindex [[$terminal getInst] getLocation] 0]
    }
  }
  error "[$net getName] has no driver"
}
foreach slice [slices] {
  set clock_pin [$slice findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set nearest ""
  foreach leaf [lsort -unique -command by_name [dict values $taps]] {
    set distance [expr {abs([driver_x $leaf] - $pin_x)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $clock_pin connect $nearest
  utl::info FLW 5 [format "[$slice getName] clocked from trunk leaf [$nearest getName], %.1f um away" \
    [expr {$nearest_distance / 1000.0}]]
}
estimate_parasitics -placement

set internal {}
foreach scene {fast slow} {
  set view [expr {$scene eq "fast" ? $::env(TOP_SLICE_LIB_FAST) : $::env(TOP_SLICE_LIB_SLOW)}]
  dict set internal $scene [internal_latency $view]
}

# Each tap's chain is made long enough that its registers' mean, averaged over both corners, comes
# within half a buffer of the latest slice register plus the lead and a few buffers of room, which
# the slices' own chains then take up.
set branch_buffer [[ord::get_db] findMaster $::env(TOP_CTS_TRUNK_BUFFER)]
set step $::env(TOP_CTS_REGION_BUFFER_DELAY)
set latest 0.0
foreach slice [slices] {
  set sum 0.0
  foreach scene {fast slow} {
    set sum [expr {$sum + [slice_clock_delay $slice $scene] + [dict get $internal $scene]}]
  }
  set latest [expr {max($latest, $sum / 2)}]
}
set target [expr {$latest + $::env(TOP_CTS_SLICE_LEAD) + $::env(TOP_CTS_REGION_DELAY) * $step}]
set summary [open $reports/4_cts_regions.rpt w]
puts $summary [format "latest slice register %.1f ps on average over the corners, region target %.1f ps" $latest $target]
for {set round 0} {$round < $::env(TOP_CTS_SLICE_ROUNDS)} {incr round} {
  set means {}
  dict for {tap source} $taps {
    lassign [register_arrivals [[$tap findITerm Y] getNet]] fast slow
    dict set means $tap [expr {($fast + $slow) / 2}]
  }
  set changed 0
  dict for {tap mean} $means {
    set count [expr {int(round(($target - $mean) / $step))}]
    puts $summary [format "round %d: %s %.1f ps, %.1f ps from the target, %d buffers added" $round \
      [$tap getName] $mean [expr {$mean - $target}] $count]
    if {$count <= 0} {
      continue
    }
    set input [$tap findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$tap getLocation] x y
    set chain [buffer_chain $net $count $branch_buffer "[$tap getName]_delay_$round" $x $y]
    $input connect $chain
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
close $summary

# Each slice gets a chain of its own beside its pin, set so that its latest register comes a little
# ahead of the top's mean on average over the slow and the fast corner, since the slice's own tree
# and the top's chains scale a little apart between them. Every chain is corrected at once in each
# round, with the delay that each of its buffers was seen to add.
set targets {}
foreach scene {fast slow} {
  dict set targets $scene [expr {[mean_clock_arrival clk $scene] - [dict get $internal $scene] - $::env(TOP_CTS_SLICE_LEAD)}]
}

proc slice_offset {slice} {
  global targets
  set sum 0.0
  dict for {scene target} $targets {
    set sum [expr {$sum + [slice_clock_delay $slice $scene] - $target}]
  }
  return [expr {$sum / [dict size $targets]}]
}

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
    set offset [slice_offset $slice]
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
      set seen [expr {([slice_offset $slice] - $offset) / $change}]
      set each [expr {min(40.0, max(5.0, $seen))}]
    }
    dict set chains $slice [list $source $buffers $each]
  }
}

set summary [open $reports/4_cts_slices.rpt w]
foreach scene {fast slow} {
  puts $summary [format "%s corner: top's mean arrival %.1f ps, slice internal latency %.1f ps, lead %.1f ps" $scene \
    [mean_clock_arrival clk $scene] [dict get $internal $scene] $::env(TOP_CTS_SLICE_LEAD)]
}
dict for {slice chain} $chains {
  lassign $chain source buffers
  set line [format "%s: %d buffers from %s, clock pin %.1f ps fast (%+.1f ps from the target), %.1f ps slow (%+.1f ps)" \
    [$slice getName] [llength $buffers] [$source getName] \
    [slice_clock_delay $slice fast] [expr {[slice_clock_delay $slice fast] - [dict get $targets fast]}] \
    [slice_clock_delay $slice slow] [expr {[slice_clock_delay $slice slow] - [dict get $targets slow]}]]
  puts $summary $line
  puts $line
}
close $summary
detailed_placement

# Port budgets now follow the built tree.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement
report_stage_timing tree $reports/4_cts_tree_timing.rpt

# setup repair in functional mode, hold with scan_en at 0 and free
repair_timing -setup -repair_tns 100 -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
split_input_registers BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_hold $::env(TOP_HOLD_MARGIN)
repair_input_hold $::env(TOP_HOLD_MARGIN) cts_input_hold -placement
detailed_placement
check_placement -verbose

# buffers added here get their supply pins too
global_connect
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
