# timing views at the slow and fast corners

source $::env(ASAP7)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLICE_LVT_SLOW) $::env(SLICE_SLVT_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(SLICE_LVT_FAST) $::env(SLICE_SLVT_FAST)] {
  read_liberty -corner fast $lib
}

# The SRAM has a typical view only, read for both corners; the second read finds its library by name.
suppress_message STA 1140
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(SLICE_SRAM_LIB)
}

# Any warning while the constraints are read, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
  foreach file $::env(SLICE_SDC) {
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
