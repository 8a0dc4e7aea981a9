# Hold misses that the data path's twins leave, mended at the capture clock: the clock buffers and
# the clock gate on the capture flop's branch take their SLVT twins, from the flop back, so that the
# flop is clocked earlier. A twin has the same footprint and pins, so no wire changes and the
# extracted parasitics stand.
source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
set stage $::env(TOP_VT_STAGE)
read_db $::env(TOP_BUILD)/$::env(TOP_VT_INPUT).odb
set reports $::env(TOP_BUILD)/logs

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/$::env(TOP_VT_SPEF).spef
}
set_case_analysis 0 [get_ports scan_en]
report_stage_timing clock-vt-before $reports/${stage}_timing_before.rpt
unset_case_analysis [get_ports scan_en]

# An earlier capture clock also launches earlier from every flop on the branch and leaves less
# setup time into them, so each swap is judged on the whole design in functional mode: the worst
# hold of every other endpoint and the worst setup. A change of scan_en retimes the whole design,
# so shift (scan_en free, as the shift mode leaves it) is judged once for each endpoint's swaps
# together.
proc worst_hold {skip} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay min -scenes {slow fast} -group_path_count 3 \
    -endpoint_path_count 1] {
    if {[get_full_name [$end pin]] ne $skip} {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

proc hold_at {endpoint} {
  set worst 1e9
  foreach end [find_timing_paths -to $endpoint -path_delay min -scenes {slow fast}] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc worst_setup {} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay max -scenes {slow fast} -group_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc shift_hold {} {
  unset_case_analysis [get_ports scan_en]
  set worst [worst_hold {}]
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

# hold misses left in functional mode
set hold_margin $::env(TOP_VT_HOLD_MARGIN)
set setup_margin $::env(TOP_VT_SETUP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set endpoints {}
foreach end [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $hold_margin \
  -group_path_count 50 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$end pin]]
}
utl::info FLW 19 "[llength $endpoints] endpoints below the hold margin of $hold_margin ps"
set shift_before [shift_hold]

# the capture clock's cells, from the flop back to the clock port
set swapped {}
foreach name $endpoints {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    continue
  }
  set end [lindex [find_timing_paths -to $endpoint -path_delay min -scenes {slow fast}] 0]
  if {[$end target_clk_path] eq "NULL"} {
    continue
  }
  set clock_cells {}
  foreach pin [[$end target_clk_path] pins] {
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      lappend clock_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }

  set done {}
  foreach cell_name $clock_cells {
    set slack [hold_at $endpoint]
    if {$slack >= $hold_margin} {
      break
    }
    set instance [sta::sta_to_db_inst [get_cells $cell_name]]
    set master [$instance getMaster]
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      continue
    }
    set others [worst_hold $name]
    set setup [worst_setup]
    $instance swapMaster $twin
    if {[hold_at $endpoint] <= $slack
        || [worst_hold $name] < min($others, $hold_margin)
        || [worst_setup] < min($setup, $setup_margin)} {
      $instance swapMaster $master
      continue
    }
    lappend done $instance $master $twin_name
  }

  # undone together when shift loses hold
  if {[llength $done] && [shift_hold] < min($shift_before, $hold_margin)} {
    foreach {instance master twin_name} $done {
      $instance swapMaster $master
    }
    utl::warn FLW 21 "$name: clock swaps undone, since they cost hold in shift"
    continue
  }
  foreach {instance master twin_name} $done {
    dict set swapped [$instance getName] [list [$master getName] $twin_name $name]
  }
}
unset_case_analysis [get_ports scan_en]

set channel [open $reports/${stage}_swaps.rpt w]
dict for {name swap} $swapped {
  puts $channel "$name [join $swap { }]"
}
close $channel
utl::info FLW 20 "[dict size $swapped] clock cells swapped for their SLVT twins"

set_case_analysis 0 [get_ports scan_en]
report_stage_timing clock-vt $reports/${stage}_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/${stage}_hold_fast.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/${stage}_hold_fast_shift.rpt
report_cell_counts $reports/${stage}_cells.rpt
write_db $::env(TOP_BUILD)/${stage}.odb
