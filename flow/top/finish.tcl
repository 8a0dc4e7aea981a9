source flow/report.tcl
read_db $::env(TOP_BUILD)/5_2_eco.odb
set reports $::env(TOP_BUILD)/logs
set block [ord::get_db_block]

# A net that bears an instance's name makes the netlist illegal Verilog, where both share the
# module's names. split_input_registers (load.tcl) names each split net after its buffer, and
# sign-off read those 13 nets of top-route-4 as having no parasitics. Such a net gets the suffix
# _net; its wires stay as they are.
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

report_cell_counts $reports/6_final_cells.rpt

# Fillers only: decap cells added after routing can break spacing to the wires.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect
set unconnected 0
foreach instance [[ord::get_db_block] getInsts] {
  foreach terminal [$instance getITerms] {
    if {[$terminal getSigType] in {POWER GROUND} && [$terminal getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

# The grid leaves VDD one special wire without shapes, which the DEF gives as an empty
# "+ ROUTED" that KLayout's reader stops on ("Not a floating-point value: M7").
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      if {![llength [$swire getWires]]} {
        odb::dbSWire_destroy $swire
      }
    }
  }
}

write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
write_verilog $::env(TOP_BUILD)/6_final.v

# parasitics under the final names, for flat timing and the hand-off; fill adds no wire
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_ASAP7)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef

report_design_area
