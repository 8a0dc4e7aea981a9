# A net that bears an instance's name makes the netlist illegal Verilog, where both share the
# module's names. split_input_registers (load.tcl) names each split net after its buffer, and
# sign-off read those 13 nets of top-route-4 as having no parasitics; the extractor's SPEF names
# them the same way, so a stage that reads it back loses their parasitics too. Such a net gets the
# suffix _net; its wires stay as they are.
proc rename_nets_apart_from_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  utl::info FLW 14 "$renamed nets renamed apart from instances of the same name"
}
