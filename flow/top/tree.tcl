source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
source flow/scan.tcl
read_db $::env(TOP_BUILD)/3_place.odb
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

# The tree builder would balance the slices on a macro tree of their own, with the top's clock
# gates, and clock the top's registers far behind them. So the slices' clock pins stay off the tree
# until it is built.
foreach slice [slices] {
  [$slice findITerm clk] disconnect
}

# Left to itself on a strip 1,000 um long and 15 um deep, the tree builder made leaf clusters whose
# sinks lay hundreds of um apart, with 230 ps of skew. So the sinks are split by position into
# regions of equal width along the spine, each behind a tap buffer at its sinks' centre, and the
# builder balances the taps as it does clock gates.
set clock_net [[$block findBTerm clk] getNet]
set regions $::env(TOP_CTS_REGIONS)
set die [$block getDieArea]
set region_width [expr {double([$die dx]) / $regions}]
set sinks {}
foreach terminal [$clock_net getITerms] {
  if {![$terminal isInputSignal]} {
    continue
  }
  lassign [[$terminal getInst] getLocation] x y
  set region [expr {min($regions - 1, int(($x - [$die xMin]) / $region_width))}]
  dict lappend sinks $region $terminal
}

set tap_master [[ord::get_db] findMaster $::env(TOP_CTS_TAP_BUFFER)]
set summary [open $reports/4_1_tree_regions.rpt w]
dict for {region terminals} [lsort -stride 2 -integer -index 0 $sinks] {
  set sum_x 0
  set sum_y 0
  foreach terminal $terminals {
    lassign [[$terminal getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_x [expr {$sum_x / [llength $terminals]}]
  set tap_y [expr {$sum_y / [llength $terminals]}]
  set tap [odb::dbInst_create $block $tap_master "clock_region_$region"]
  set tap_net [odb::dbNet_create $block "clock_region_${region}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  foreach terminal $terminals {
    $terminal disconnect
    $terminal connect $tap_net
  }
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  puts $summary [format "region %2d: %4d sinks, tap at %.1f, %.1f um" $region [llength $terminals] \
    [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}]]
}
close $summary
detailed_placement

clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets

write_db $::env(TOP_BUILD)/4_1_tree.odb
