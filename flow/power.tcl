source flow/report.tcl
read_db $::env(SLICE_BUILD)/2_1_floorplan.odb
set keepout $::env(SLICE_FLOOR_KEEPOUT)

# taps; rows are cut at the banks' keep-out
tapcell -distance $::env(SLICE_TAP_DISTANCE) -tapcell_master $::env(SLICE_TAP_CELL) -endcap_master $::env(SLICE_TAP_CELL) \
  -halo_width_x $keepout -halo_width_y $keepout

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 straps over the banks too, M6 straps as the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_PDN_M5_WIDTH) -spacing $::env(SLICE_PDN_M5_SPACING) \
  -pitch $::env(SLICE_PDN_M5_PITCH) -offset $::env(SLICE_PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(SLICE_PDN_M6_WIDTH) -spacing $::env(SLICE_PDN_M6_SPACING) \
  -pitch $::env(SLICE_PDN_M6_PITCH) -offset $::env(SLICE_PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: their M4 supply pins meet the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(SLICE_SRAM) \
  -halo [list $keepout $keepout $keepout $keepout]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# every supply pin on its net, and each grid whole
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
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(SLICE_BUILD)/logs/2_2_power_$net.rpt
}

report_cell_counts $::env(SLICE_BUILD)/logs/2_floorplan_cells.rpt
report_design_area
write_db $::env(SLICE_BUILD)/2_floorplan.odb
