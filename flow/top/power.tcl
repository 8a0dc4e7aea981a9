read_db $::env(TOP_BUILD)/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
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

# Slices: denser M7 straps of their own onto their M6 pins, with one VSS and VDD pair astride
# the slice's middle. These replace the core straps over each slice. The top's drop analysis
# draws a slice's whole current from the middle of each of its M6 pins, so the M6 run from
# the nearest strap to that point decides the slice's drop.
set slice_master [[ord::get_db] findMaster $::env(TOP_SLICE)]
set slice_middle [expr {[$slice_master getWidth] / 2.0 / $dbu}]
set slice_pitch $::env(TOP_M7_SLICE_PITCH)
set pair_half [expr {($::env(TOP_M7_WIDTH) + $::env(TOP_M7_SPACING)) / 2}]
set slice_offset [expr {fmod($slice_middle - $pair_half, $slice_pitch)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(TOP_SLICE) \
  -halo [list $keepout $keepout $keepout $keepout]
add_pdn_stripe -grid slices -layer M7 -width $::env(TOP_M7_WIDTH) -spacing $::env(TOP_M7_SPACING) \
  -pitch $slice_pitch -offset $slice_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M7 M8}
pdngen

# rails, and the M3 and M5 pads of the grid's via stacks, by net
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
foreach net {VDD VSS} {
  set rails($net) {}
  set pads($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m2} {
          lappend rails($net) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq $m3 || $layer eq $m5} {
          lappend pads($net) [list $layer $x $y [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
  foreach rail $rails($net) {
    set stacked($net,[lindex $rail 0]) {}
  }
  foreach pad $pads($net) {
    lassign $pad layer x y
    if {$layer eq $m3 && [info exists stacked($net,$y)]} {
      lappend stacked($net,$y) $x
    }
  }
  foreach rail $rails($net) {
    set y [lindex $rail 0]
    set stacked($net,$y) [lsort -unique -integer $stacked($net,$y)]
    set feeds($net,$y) $stacked($net,$y)
  }
}

# Edge rails. The rails at the die's north and south edges lie under the port pins, and pdngen
# drops every stack whose M3 or M5 pad would touch a pin; the rails at the slices' keep-outs,
# where the core straps end, miss their stacks too. Each stack that a rail misses is replaced
# by a tie: an M3 wire on a free track beside the strap, to the next rail of the same net,
# which that strap does reach.
set row [lindex [$block getRows] 0]
set rail_step [expr {2 * ([[$row getBBox] yMax] - [[$row getBBox] yMin])}]
set spacing [$m3 getSpacing]
set half_width [expr {[$m3 getWidth] / 2}]
set clearance [expr {3 * $spacing}]
set bin [expr {10 * $dbu}]
set via23 [$tech findVia VIA23]
foreach shape [$via23 getBoxes] {
  if {[$shape getTechLayer] eq $m3} {
    set via_reach [$shape yMax]
  }
}

# what a tie keeps clear of: the M3 port pins over the whole height, since their wires run
# straight down to the slice pins, and every M3 pad with the obstruction that will cover it
proc keep_clear {x_low y_low x_high y_high} {
  global bin areas
  for {set index [expr {$x_low / $bin}]} {$index <= $x_high / $bin} {incr index} {
    lappend areas($index) [list $x_low $y_low $x_high $y_high]
  }
}
set die_top [[$block getDieArea] yMax]
foreach terminal [$block getBTerms] {
  foreach pin [$terminal getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $m3} {
        keep_clear [$shape xMin] 0 [$shape xMax] $die_top
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach pad $pads($net) {
    lassign $pad layer x y x_low y_low x_high y_high
    if {$layer eq $m3} {
      keep_clear [expr {$x_low - $spacing}] $y_low [expr {$x_high + $spacing}] $y_high
    }
  }
}

# the M3 track nearest to a strap on which a tie from low to high stays clear
set tracks [lsort -integer [[$block findTrackGrid $m3] getGridX]]
set search [expr {round($::env(TOP_M7_PITCH) / 4 * $dbu)}]
proc tie_track {centre low high} {
  global tracks search areas bin half_width clearance
  set candidates {}
  foreach track $tracks {
    if {abs($track - $centre) <= $search} {
      lappend candidates [list [expr {abs($track - $centre)}] $track]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set track [lindex $candidate 1]
    set free 1
    foreach index [list [expr {$track / $bin - 1}] [expr {$track / $bin}] [expr {$track / $bin + 1}]] {
      if {![info exists areas($index)]} {
        continue
      }
      foreach area $areas($index) {
        lassign $area x_low y_low x_high y_high
        if {$y_high + $clearance > $low && $y_low - $clearance < $high
            && $x_high + $clearance > $track - $half_width && $x_low - $clearance < $track + $half_width} {
          set free 0
          break
        }
      }
      if {!$free} {
        break
      }
    }
    if {$free} {
      return $track
    }
  }
  error "no free M3 track within [expr {$search / 1000.0}] um of the strap at [expr {$centre / 1000.0}] um\
    for a tie from [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um"
}

# TOP_RAIL_TIES=0 leaves the ties out, a grid that the rail check below must reject.
set ties 0
if {![info exists ::env(TOP_RAIL_TIES)] || $::env(TOP_RAIL_TIES)} {
  foreach net {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach rail $rails($net) {
      set y [lindex $rail 0]
      foreach neighbour [list [expr {$y - $rail_step}] [expr {$y + $rail_step}]] {
        if {![info exists stacked($net,$neighbour)]} {
          continue
        }
        foreach x $stacked($net,$neighbour) {
          if {$x in $stacked($net,$y) || [info exists tied($net,$x,$y)]} {
            continue
          }
          set low [expr {min($y, $neighbour) - $via_reach}]
          set high [expr {max($y, $neighbour) + $via_reach}]
          set track [tie_track $x $low $high]
          odb::dbSBox_create $wire $m3 [expr {$track - $half_width}] $low [expr {$track + $half_width}] $high STRIPE
          odb::dbSBox_create $wire $via23 $track $y NONE
          odb::dbSBox_create $wire $via23 $track $neighbour NONE
          keep_clear [expr {$track - $half_width}] $low [expr {$track + $half_width}] $high
          lappend feeds($net,$y) $track
          set tied($net,$x,$y) 1
          incr ties
        }
      }
    }
  }
}
puts "rail ties: $ties"

# Routing obstructions on M3 and M5 over each strap's run of stack pads in the rows. The pads
# are wrong-way shapes 0.54 um apart, and the router would otherwise drop pin-access wires
# between them that break spacing or short to them. Cell pins stay reachable on M1 and M2.
set spans {}
foreach row [$block getRows] {
  lappend spans [list [[$row getBBox] yMin] [[$row getBBox] yMax]]
}
set bands {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $bands] && [lindex $bands end 1] >= $low} {
    lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
  } else {
    lappend bands [list $low $high]
  }
}
set obstructions 0
foreach net {VDD VSS} {
  array unset runs
  foreach pad $pads($net) {
    lassign $pad layer x y x_low y_low x_high y_high
    foreach band $bands {
      lassign $band band_low band_high
      if {$y < $band_low || $y > $band_high} {
        continue
      }
      set key [list [$layer getName] $x $band_low]
      if {![info exists runs($key)]} {
        set runs($key) [list $x_low $y_low $x_high $y_high]
      } else {
        lassign $runs($key) run_x_low run_y_low run_x_high run_y_high
        set runs($key) [list [expr {min($run_x_low, $x_low)}] [expr {min($run_y_low, $y_low)}] \
          [expr {max($run_x_high, $x_high)}] [expr {max($run_y_high, $y_high)}]]
      }
    }
  }
  foreach key [array names runs] {
    set layer [$tech findLayer [lindex $key 0]]
    set margin [$layer getSpacing]
    lassign $runs($key) x_low y_low x_high y_high
    odb::dbObstruction_create $block $layer [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
      [expr {$x_high + $margin}] [expr {$y_high + $margin}]
    lappend columns([lindex $key 2]) [list [expr {$x_low - $margin}] [expr {$x_high + $margin}]]
    incr obstructions
  }
}
puts "routing obstructions on M3 and M5: $obstructions"
source flow/top/obstructions.tcl
trim_obstructions_at_pins

# No cell under a strap's column of stacks, nor within a few sites of it. A cell there reaches its
# pins on M1 and M2 alone, between the stacks' M2 landings, and every marker that the top's
# detailed routes left in the rows lay on such a column or within 0.2 um of one: M2 shorts
# between two pins of one cell, at the west end of the spine where its logic is densest, and M3
# spacing to the obstructions (clean-3, clean-4, and a rebuild of commit 6dee629 elsewhere).
# A VSS and VDD column pair, 0.58 um apart, takes one blockage.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band $bands {
    if {[$box yMin] >= [lindex $band 0] && [$box yMax] <= [lindex $band 1]} {
      lappend band_rows([lindex $band 0]) [list [$box yMin] [$box yMax]]
    }
  }
  set row_taps([$box yMin]) {}
}
foreach band [array names band_rows] {
  set band_rows($band) [lsort -unique -integer -index 0 $band_rows($band)]
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $::env(TOP_TAP_CELL)} {
    set box [$instance getBBox]
    lappend row_taps([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set column_margin [expr {$::env(TOP_STACK_KEEPOUT_SITES) * $site_width}]
set blockages 0
foreach band $bands {
  lassign $band band_low band_high
  if {![info exists columns($band_low)]} {
    continue
  }
  set merged {}
  foreach column [lsort -integer -index 0 $columns($band_low)] {
    lassign $column x_low x_high
    set x_low [expr {$x_low - $column_margin}]
    set x_high [expr {$x_high + $column_margin}]
    if {[llength $merged] && $x_low - [lindex $merged end 1] < $column_margin} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x_high)}]
    } else {
      lappend merged [list $x_low $x_high]
    }
  }
  # A tap already in a column keeps its sites: its row gets the blockage on either side of it.
  foreach column $merged {
    lassign $column x_low x_high
    set taps {}
    foreach row $band_rows($band_low) {
      lassign $row row_low row_high
      foreach tap $row_taps($row_low) {
        lassign $tap tap_low tap_high
        if {$tap_high > $x_low && $tap_low < $x_high} {
          dict lappend taps $row_low [list $tap_low $tap_high]
        }
      }
    }
    set y_start {}
    foreach row [concat $band_rows($band_low) [list [list $band_high $band_high]]] {
      lassign $row row_low row_high
      if {$row_low < $band_high && ![dict exists $taps $row_low]} {
        if {$y_start eq {}} {
          set y_start $row_low
        }
        continue
      }
      if {$y_start ne {}} {
        odb::dbBlockage_create $block $x_low $y_start $x_high $row_low
        incr blockages
        set y_start {}
      }
      if {$row_low < $band_high} {
        set start $x_low
        foreach tap [lsort -integer -index 0 [dict get $taps $row_low]] {
          lassign $tap tap_low tap_high
          if {$tap_low > $start} {
            odb::dbBlockage_create $block $start $row_low [expr {min($tap_low, $x_high)}] $row_high
            incr blockages
          }
          set start [expr {max($start, $tap_high)}]
        }
        if {$start < $x_high} {
          odb::dbBlockage_create $block $start $row_low $x_high $row_high
          incr blockages
        }
      }
    }
  }
}
puts "placement blockages over the stack columns: $blockages"

# every supply pin on its net
set unconnected 0
foreach instance [$block getInsts] {
  foreach terminal [$instance getITerms] {
    if {[$terminal getSigType] in {POWER GROUND} && [$terminal getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

# check_power_grid asks only that each shape connects, and passes a rail that meets the straps
# 500 um away. Every rail must meet a stack or tie at least every one and a half strap pitches.
set reach [expr {round(1.5 * $::env(TOP_M7_PITCH) * $dbu)}]
set unfed {}
foreach net {VDD VSS} {
  foreach rail $rails($net) {
    lassign $rail y x_low x_high
    set previous $x_low
    foreach x [concat [lsort -unique -integer $feeds($net,$y)] $x_high] {
      if {$x - $previous > $reach} {
        lappend unfed [format "%s rail at y %.3f um: no feed from x %.3f to %.3f um" $net \
          [expr {$y / double($dbu)}] [expr {$previous / double($dbu)}] [expr {$x / double($dbu)}]]
      }
      set previous $x
    }
  }
}
if {[llength $unfed]} {
  puts [join [lrange $unfed 0 19] "\n"]
  error "[llength $unfed] stretches of rail longer than [expr {$reach / double($dbu)}] um have no feed from the straps"
}

# each grid whole
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(TOP_BUILD)/logs/2_2_power_$net.rpt
}

# The kit gives M8 and M9 no resistance, which stops any drop analysis (PSM-0021);
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $::env(TOP_BUILD)/2_floorplan.odb
