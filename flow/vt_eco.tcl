# Last misses on the routed slice, mended by swapping cells for their SLVT twins. A twin has the
# same footprint and pins, so no cell moves and no wire changes, and the extracted parasitics stand.
source flow/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(SLICE_BUILD)/5_2_eco.odb
set reports $::env(SLICE_BUILD)/logs
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SLICE_BUILD)/5_2_eco.spef
}
report_stage_timing vt-before $reports/5_3_vt_timing_before.rpt

proc clock_driver {instance} {
  foreach terminal [[[$instance findITerm CLK] getNet] getITerms] {
    if {[$terminal isOutputSignal]} {
      return [$terminal getInst]
    }
  }
  error "no clock driver for [$instance getName]"
}

proc swap_to_slvt {instance reason} {
  global swapped
  set name [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    return
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no SLVT twin for $name"
  }
  $instance swapMaster $twin
  dict set swapped [$instance getName] $reason
}

# clock arrival of a register in ps, midway between early and late, as the sign-off mean takes it
proc register_offset {instance scene mean} {
  set pin [get_pins "[$instance getName]/CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $scene] * 1e12 - $mean}]
}

set port_registers {}
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] ne "SIGNAL" || [$terminal getName] eq "clk"} {
    continue
  }
  foreach flop [port_flops [$terminal getNet] [$terminal getIoType]] {
    dict set port_registers [$flop getName] $flop
  }
}

# Port registers whose clock comes later than the mean by more than the limit less a margin get
# faster buffers on their clock path, up to the clock gate or root above them. 8 of 1,318 halo
# output registers stood 45.9 ps after the mean against 45.45, and a faster leaf alone gave them
# under 1 ps. Registers that drive an SRAM are left alone, since an earlier clock there takes from
# the SRAM's hold.
proc clock_path_buffers {instance} {
  set buffers {}
  set driver [clock_driver $instance]
  while {[cell_kind [$driver getMaster]] eq "buffer"} {
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
    set next ""
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set next [$terminal getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set driver $next
  }
  return $buffers
}

proc drives_macro {instance} {
  foreach terminal [$instance getITerms] {
    if {![$terminal isOutputSignal] || [$terminal getNet] eq "NULL"} {
      continue
    }
    foreach load [[$terminal getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set swapped {}
foreach scene {slow fast} {
  set means($scene) [mean_clock_arrival clk $scene]
}
dict for {name flop} $port_registers {
  foreach scene {slow fast} {
    if {[register_offset $flop $scene $means($scene)] > $::env(SLICE_VT_SKEW_LIMIT) && ![drives_macro $flop]} {
      foreach buffer [clock_path_buffers $flop] {
        swap_to_slvt $buffer "clock path of port register $name, $scene corner"
      }
    }
  }
}

# Registers behind input ports that leave less than the margin of hold at the fast corner get a
# faster leaf buffer too, so that they sample earlier.
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -group_path_count 100000 \
    -slack_max $::env(SLICE_VT_HOLD_MARGIN)] {
  set endpoint [get_property $path endpoint]
  set instance [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  if {[cell_kind [$instance getMaster]] eq "flop"} {
    swap_to_slvt [clock_driver $instance] "clock of [$instance getName], hold at the fast corner"
  }
}

# Last setup misses, in functional mode (scan_en at 0, as the constraints hold it) at the slow
# corner: each endpoint below the target has the
# LVT cells of its worst path swapped for SLVT twins, from the endpoint back, while the hold slack
# through the cell stays above the hold margin at both corners, with scan_en at 0 and free. A
# rebuild from the checkout came out of the ECO 2.2 ps short on one endpoint (clean-1), and the
# sign-off of slice-signoff-5 read setup 2.3 ps below the flow's extraction, hence a target above 0.
proc hold_through {cell} {
  set worst 1e9
  foreach value {0 free} {
    if {$value eq "free"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  # back to the functional constraints' value
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

for {set round 0} {$round < 4} {incr round} {
  # path objects do not outlive a swap, so only the endpoint pins are kept
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(SLICE_VT_SETUP_TARGET) \
      -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [$end pin]
  }
  set changed 0
  foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
    foreach pin [lreverse [[$end path] pins]] {
      set path [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
      if {[$path slack] * 1e12 >= $::env(SLICE_VT_SETUP_TARGET)} {
        break
      }
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set instance [sta::sta_to_db_inst $cell]
      set master [$instance getMaster]
      if {[$master isBlock] || [dict exists $swapped [$instance getName]]
          || ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
        continue
      }
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL"} {
        continue
      }
      $instance swapMaster $twin
      if {[hold_through $cell] < $::env(SLICE_VT_HOLD_MARGIN)} {
        $instance swapMaster $master
        continue
      }
      dict set swapped [$instance getName] "data path to [get_full_name $endpoint], setup at the slow corner"
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

set channel [open $reports/5_3_vt_swaps.rpt w]
dict for {name reason} $swapped {
  puts $channel "$name: $reason"
}
close $channel
utl::info FLW 10 "[dict size $swapped] cells swapped for their SLVT twins"

# port registers against the mean after the swaps
foreach scene {slow fast} {
  set means($scene) [mean_clock_arrival clk $scene]
  set offsets {}
  dict for {name flop} $port_registers {
    lappend offsets [register_offset $flop $scene $means($scene)]
  }
  utl::info FLW 11 [format "%s corner: port registers %.1f to %.1f ps from the mean of %.1f ps" $scene \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $means($scene)]
}
report_stage_timing vt $reports/5_3_vt_timing.rpt
write_db $::env(SLICE_BUILD)/5_3_vt.odb
