# timing views at the slow and fast corners; the slice brings its own views

define_corners slow fast
foreach lib [concat $::env(TOP_LVT_SLOW) $::env(TOP_SLVT_SLOW) $::env(TOP_SLICE_LIB_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TOP_LVT_FAST) $::env(TOP_SLVT_FAST) $::env(TOP_SLICE_LIB_FAST)] {
  read_liberty -corner fast $lib
}

# Any warning while the constraints are read, such as a name that matches nothing, stops the stage.
proc read_constraints {files} {
  foreach file $files {
    ::utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [::utl::teeStringEnd]
    if {$failed} {
      error "$file: $message"
    }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
      error "$file: $warning"
    }
  }
}

# Hold is read with scan_en at 0, as func and mbist hold it, and free, as shift leaves it, which
# also times the paths from the scan_en port to every scan flop's SE and clock gate's test enable.
# Those paths switch only in shift, where scan_en has 4 ns of the 10 ns cycle, so their setup is set
# aside for the rest of the stage once hold repair starts, and every setup step here holds scan_en
# at 0. Against the functional budget of 500 ps the repair could pad none of them and stalled
# (RSZ-0064 at -58 ps on a credit flop's SE pin).
proc scan_enable {value} {
  if {$value eq "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
}

proc worst_hold {} {
  set worst {}
  foreach value {0 free} {
    scan_enable $value
    lappend worst [tcl::mathfunc::min [scene_slack slow min] [scene_slack fast min]]
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc repair_hold {margin} {
  unset_dont_use $::env(TOP_HOLD_CELLS)
  set_false_path -setup -from [get_ports scan_en]
  foreach value {0 free} {
    scan_enable $value
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
  }
  set_dont_use $::env(TOP_DONT_USE)
}

# Hold repair pads a net only where every load keeps its setup slack, so a late input that
# feeds a register and also deep logic would get no padding at all. Each such input's register
# pins therefore move behind a buffer of their own, placed among them, before hold repair.
proc split_input_registers {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set split 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$port getNet] getITerms] {
      set output [[$driver getInst] findITerm Y]
      if {![$driver isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set registers {}
      set others 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] in {D SI}} {
          lappend registers $load
        } else {
          incr others
        }
      }
      if {![llength $registers] || !$others} {
        continue
      }
      set name "split_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]"
      set branch [odb::dbNet_create $block $name]
      set instance [odb::dbInst_create $block $master $name]
      [$instance findITerm A] connect $net
      [$instance findITerm Y] connect $branch
      set x 0
      set y 0
      foreach load $registers {
        $load disconnect
        $load connect $branch
        lassign [[$load getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $instance setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
      $instance setPlacementStatus PLACED
      incr split
    }
  }
  utl::info FLW 8 "$split input nets split ahead of hold repair"
}

# Hold misses on paths from an input port that repair_timing leaves (RSZ-0064): its buffers go on
# a driver's net and must keep every load's setup slack, while the short path of such an input
# usually ends at one gate pin whose own setup slack is wide. A delay cell goes in front of the
# pin nearest the endpoint that can take it, for that pin alone, with scan_en at 0 and free. The
# cells' fast-corner delays in ps are read from their tables at light load, and a cell is taken
# only where the pin's setup slack covers about twice that delay, its slow-corner delay.
proc repair_input_hold {margin prefix parasitics} {
  set cells {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 18 HB3xp67_ASAP7_75t_L 24 HB4xp67_ASAP7_75t_L 31}
  set ratio 2.2
  set count 0
  foreach value {0 free} {
    scan_enable $value
    for {set round 0} {$round < 4} {incr round} {
      set moves {}
      foreach scene {fast slow} {
        set endpoints {}
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
          -group_path_count 200 -endpoint_path_count 1] {
          lappend endpoints [$end pin]
        }
        # one search for each endpoint: the paths of one search go stale once another is read
        foreach endpoint $endpoints {
          set end [lindex [find_timing_paths -to $endpoint -path_delay min -scenes $scene] 0]
          set pins [[$end path] pins]
          if {![[lindex $pins end] is_top_level_port]} {
            continue
          }
          set need [expr {$margin - [$end slack] * 1e12}]
          lassign [lrange $cells end-1 end] cell delay
          foreach {name cell_delay} $cells {
            if {$cell_delay >= $need} {
              set cell $name
              set delay $cell_delay
              break
            }
          }
          foreach pin [lrange $pins 0 end-2] {
            if {[get_property $pin direction] ne "input"} {
              continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup > $ratio * $delay + $margin} {
              dict set moves [get_full_name $pin] [list $pin $cell]
              break
            }
          }
        }
      }
      if {![dict size $moves]} {
        break
      }
      dict for {name move} $moves {
        lassign $move pin cell
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name "${prefix}_$count" -net_name "${prefix}_$count"
        incr count
      }
      estimate_parasitics $parasitics
    }
  }
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 9 "$count delay cells at gate pins on input hold paths"
}
