read_db $::env(TOP_BUILD)/2_1_floorplan.odb
set keepout $::env(TOP_SLICE_KEEPOUT)

# taps and end caps on the spine and north strip rows
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
  -halo_width_x $keepout -halo_width_y $keepout

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh pitch divides the bump pitch, so every bump lands on the same strap pattern.
set bump_pitch $::env(TOP_BUMP_PITCH)
set mesh_pitch [expr {$bump_pitch / 4}]
set m8_pair [expr {2 * $::env(TOP_M8_WIDTH) + $::env(TOP_M8_SPACING)}]
set m9_pair [expr {2 * $::env(TOP_M9_WIDTH) + $::env(TOP_M9_SPACING)}]

# M1 and M2 rails, M7 straps, M8 and M9 mesh; the M9 straps are the pins under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_M7_WIDTH) -spacing $::env(TOP_M7_SPACING) \
  -pitch $::env(TOP_M7_PITCH) -offset [expr {$::env(TOP_M7_PITCH) / 4}]
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_M8_WIDTH) -spacing $::env(TOP_M8_SPACING) \
  -pitch $mesh_pitch -offset [expr {($mesh_pitch - $m8_pair) / 2}]
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_M9_WIDTH) -spacing $::env(TOP_M9_SPACING) \
  -pitch $mesh_pitch -offset [expr {($mesh_pitch - $m9_pair) / 2}]

# The default V6 arrays stand 34 nm apart, closer than the deck's 45 nm, so every connection
# through V6 gets a cut pitch of its own, and V8 likewise.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(TOP_SLICE) \
  -halo [list $keepout $keepout $keepout $keepout]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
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
  check_power_grid -net $net -error_file $::env(TOP_BUILD)/logs/2_2_power_$net.rpt
}

# The kit gives M8 and M9 no resistance, which stops any drop analysis (PSM-0021);
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $::env(TOP_BUILD)/2_floorplan.odb
