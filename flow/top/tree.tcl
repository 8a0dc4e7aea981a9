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
# regions of equal width along the spine, each behind a tap buffer at its sinks' centre.
set clock_net [[$block findBTerm clk] getNet]
set regions $::env(TOP_CTS_REGIONS)
set levels [expr {int(round(log($regions) / log(2)))}]
if {(1 << $levels) != $regions} {
  error "TOP_CTS_REGIONS = $regions is not a power of two"
}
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

set trunk_master [[ord::get_db] findMaster $::env(TOP_CTS_TRUNK_BUFFER)]
set taps {}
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
  set tap [odb::dbInst_create $block $trunk_master "clock_region_$region"]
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
  dict set taps $region $tap
  puts $summary [format "region %2d: %4d sinks, tap at %.1f, %.1f um" $region [llength $terminals] \
    [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}]]
}
detailed_placement

# The tree builder builds the trees below the taps and their clock gates, balanced, and a tree
# from the clock port to the taps, which is replaced below.
clock_tree_synthesis -root_buf $::env(TOP_CTS_TRUNK_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# The builder balanced the taps with its own delay buffers, which scale between the corners unlike
# the chains that hold the regions back (88 ps early at the slow corner and 78 ps late at the fast
# one in one region), and fed one region over 170 um of bare wire. So everything between the clock
# port and the taps is taken out again, and a trunk is built in its place: a binary tree from the
# port to the middle of each region, with the same buffer at every node and repeater and the same
# wire lengths on every path.
foreach tap [dict values $taps] {
  [$tap findITerm A] disconnect
}
set upper {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach terminal [$net getITerms] {
    if {![$terminal isInputSignal]} {
      continue
    }
    set instance [$terminal getInst]
    set output [$instance findITerm Y]
    if {$output eq "NULL"} {
      error "[$instance getName] on the tree above the taps is not a buffer"
    }
    lappend upper $instance
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
foreach instance $upper {
  set output [[$instance findITerm Y] getNet]
  odb::dbInst_destroy $instance
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts $summary "[llength $upper] buffers of the builder above the taps taken out"

set trunk_y [expr {[$die yMin] + round($::env(TOP_CTS_TRUNK_Y) * 1000)}]
set spacing [expr {round($::env(TOP_CTS_TRUNK_SPACING) * 1000)}]
set trunk_buffers 0

proc trunk_buffer {net name x y} {
  global block trunk_master trunk_buffers
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] $y
  $buffer setPlacementStatus PLACED
  incr trunk_buffers
  return $output
}

# A branch gets the same number of evenly spaced repeaters on every path of its level.
proc trunk_branch {net name from_x to_x count} {
  global trunk_y
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * double($index) / $count}]
    set net [trunk_buffer $net "${name}_$index" $x $trunk_y]
  }
  return $net
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set nodes [list [list [trunk_buffer $clock_net clock_trunk_root $root_x $trunk_y] $root_x]]
for {set level 1} {$level <= $levels} {incr level} {
  set span [expr {double([$die dx]) / (1 << ($level + 1))}]
  set count [expr {max(1, int(ceil($span / $spacing)))}]
  puts $summary [format "trunk level %d: %d branches of %.1f um, %d buffers each" $level \
    [expr {2 * [llength $nodes]}] [expr {$span / 1000.0}] $count]
  set next {}
  foreach node $nodes {
    lassign $node net x
    foreach side {-1 1} {
      set to_x [expr {$x + $side * $span}]
      set name [format "clock_trunk_%d_%d" $level [expr {int(($to_x - [$die xMin]) / $span)}]]
      lappend next [list [trunk_branch $net $name $x $to_x $count] $to_x]
    }
  }
  set nodes [lsort -real -index 1 $next]
}

# each tap on the leaf over its region; a leaf over a region without registers drives nothing
for {set region 0} {$region < $regions} {incr region} {
  lassign [lindex $nodes $region] net x
  if {[dict exists $taps $region]} {
    [[dict get $taps $region] findITerm A] connect $net
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr trunk_buffers -1
}
puts $summary "trunk: $trunk_buffers buffers of [$trunk_master getName]"
close $summary
detailed_placement

write_db $::env(TOP_BUILD)/4_1_tree.odb
