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

clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

write_db $::env(TOP_BUILD)/4_1_tree.odb
