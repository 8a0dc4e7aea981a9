source flow/report.tcl
read_db $::env(TOP_BUILD)/5_6_clock_vt.odb
set reports $::env(TOP_BUILD)/logs
set block [ord::get_db_block]

source flow/top/names.tcl
rename_nets_apart_from_instances

report_cell_counts $reports/6_final_cells.rpt

# Fillers only: decap cells added after routing can break spacing to the wires. The placement
# blockages over the grid's stack columns go first, so that the fillers close every row's n-well
# across them: each row segment between two columns holds no tap of its own, and sign-off's LVS
# found 1,064 n-wells without a tap on top-final-5, one for each blockage.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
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
