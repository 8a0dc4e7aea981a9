source flow/report.tcl
read_db $::env(SLICE_BUILD)/5_3_vt.odb
set reports $::env(SLICE_BUILD)/logs

report_cell_counts $reports/6_final_cells.rpt

# Fillers only: decap cells added after routing can break spacing to the wires.
filler_placement $::env(SLICE_FILL_CELLS)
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

write_db $::env(SLICE_BUILD)/6_final.odb
write_def $::env(SLICE_BUILD)/6_final.def
write_verilog $::env(SLICE_BUILD)/6_final.v

report_design_area
