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
