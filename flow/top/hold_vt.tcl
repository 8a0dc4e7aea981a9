# Last setup and hold misses on the routed top, mended by swapping cells on their data paths for
# their SLVT or LVT twins. A twin has the same footprint and pins, so no cell moves and no wire
# changes, and the extracted parasitics stand.
source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
set stage $::env(TOP_VT_STAGE)
read_db $::env(TOP_BUILD)/$::env(TOP_VT_INPUT).odb
set reports $::env(TOP_BUILD)/logs
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/$::env(TOP_VT_INPUT).spef
}
set_case_analysis 0 [get_ports scan_en]
report_stage_timing vt-before $reports/${stage}_timing_before.rpt
unset_case_analysis [get_ports scan_en]

proc twin {master from to} {
  if {![regsub "_ASAP7_75t_${from}\$" [$master getName] "_ASAP7_75t_${to}" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

# worst hold slack through any pin of the cell, in ps
proc hold_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst setup slack through any pin of the cell, in ps
proc setup_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup first, in functional mode: each endpoint below the target has its path's LVT cells swapped
# for SLVT twins, from the endpoint back, while the hold slack through the cell stays above the
# hold margin.
set setup_target $::env(TOP_VT_SETUP_TARGET)
set hold_margin $::env(TOP_VT_HOLD_MARGIN)
set swapped {}
set_case_analysis 0 [get_ports scan_en]
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
    -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [$end pin]
  }
  set changed 0
  foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
    foreach pin [lreverse [[$end path] pins]] {
      set path [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
      if {[$path slack] * 1e12 >= $setup_target} {
        break
      }
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set instance [sta::sta_to_db_inst $cell]
      set master [$instance getMaster]
      set faster [twin $master L SL]
      if {$faster eq "NULL" || [dict exists $swapped [$instance getName]]} {
        continue
      }
      $instance swapMaster $faster
      if {[hold_through $cell] < $hold_margin} {
        $instance swapMaster $master
        continue
      }
      dict set swapped [$instance getName] [list [$master getName] [$faster getName] [get_full_name $endpoint]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
unset_case_analysis [get_ports scan_en]

# Then hold: each endpoint below the margin has its path's SLVT cells swapped, from the endpoint back, while
# the setup slack through the cell stays above its own margin; a swap that breaks setup is undone.
# scan_en is free, as the shift mode leaves it, so that the paths of both its values are read,
# at both corners.
set setup_margin $::env(TOP_VT_SETUP_MARGIN)
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $hold_margin \
    -group_path_count 200 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  # path objects do not outlive a swap, so only the endpoint pins are kept
  set endpoints {}
  foreach end $ends {
    lappend endpoints [$end pin]
  }
  set changed 0
  foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -to $endpoint -path_delay min -scenes {slow fast}] 0]
    foreach pin [lreverse [[$end path] pins]] {
      set path [lindex [find_timing_paths -to $endpoint -path_delay min -scenes {slow fast}] 0]
      if {[$path slack] * 1e12 >= $hold_margin} {
        break
      }
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set instance [sta::sta_to_db_inst $cell]
      set master [$instance getMaster]
      set slower [twin $master SL L]
      if {$slower eq "NULL" || [dict exists $swapped [$instance getName]]} {
        continue
      }
      $instance swapMaster $slower
      if {[setup_through $cell] < $setup_margin} {
        $instance swapMaster $master
        continue
      }
      dict set swapped [$instance getName] [list [$master getName] [$slower getName] [get_full_name $endpoint]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
unset_case_analysis [get_ports scan_en]

set channel [open $reports/${stage}_swaps.rpt w]
dict for {name swap} $swapped {
  puts $channel "$name [join $swap { }]"
}
close $channel
utl::info FLW 18 "[dict size $swapped] cells swapped for their SLVT or LVT twins"

set_case_analysis 0 [get_ports scan_en]
report_stage_timing vt $reports/${stage}_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/${stage}_hold_fast.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/${stage}_hold_fast_shift.rpt
report_cell_counts $reports/${stage}_cells.rpt
write_db $::env(TOP_BUILD)/${stage}.odb
