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
