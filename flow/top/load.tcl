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

# Hold is repaired with scan_en held at 0 and then at 1, as the modes hold it. With scan_en free,
# the repair also worked on the paths from the scan_en port to the scan flops' enables, which no
# mode times, and stalled there (RSZ-0064 at -58 ps on a credit flop's SE pin).
proc worst_hold {} {
  set worst {}
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    lappend worst [tcl::mathfunc::min [scene_slack slow min] [scene_slack fast min]]
  }
  unset_case_analysis [get_ports scan_en]
  return [tcl::mathfunc::min {*}$worst]
}

proc repair_hold {margin} {
  unset_dont_use $::env(TOP_HOLD_CELLS)
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
  }
  unset_case_analysis [get_ports scan_en]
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
      set x 0
      set y 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set instance [$load getInst]
        if {[[$instance getMaster] isSequential] && [[$load getMTerm] getName] in {D SI}} {
          lappend registers "[$instance getName]/[[$load getMTerm] getName]"
          lassign [$instance getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        } else {
          incr others
        }
      }
      if {![llength $registers] || !$others} {
        continue
      }
      set count [llength $registers]
      set dbu [$block getDbUnitsPerMicron]
      set name "split_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]"
      insert_buffer -net [$net getName] -load_pins [get_pins $registers] -buffer_cell $buffer \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
        -buffer_name $name -net_name $name
      incr split
    }
  }
  utl::info FLW 8 "$split input nets split ahead of hold repair"
}
