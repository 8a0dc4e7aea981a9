# The register that the top's port budgets refer to at one mode and corner, chosen as the top's
# own sign-off chooses it: the top's netlist with the slices' timing views, the top's parasitics and
# the mode's constraints as the flat session reads them (what they add inside a slice finds its
# pins on the slice's view). at_mean_arrival takes the register nearest the mean clock arrival,
# and a slice view is no register there. Flat timing then refers the same budgets to the same
# register; over the flat netlist the mean would be mostly the slices' flops.

set out $::env(FLAT_OUT)
set channel [open $out/reference.txt w]

proc give_up {reason} {
  puts $::channel "fail\t$reason"
  close $::channel
  puts "FAIL: $reason"
  exit 1
}

# Runs one reading command; an error or any warning that it prints stops the session.
proc read_checked {kind command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warning [lindex [regexp -all -inline -line {^Warning.*$} $log] 0]
  if {$warning ne ""} {
    give_up "$kind: $warning"
  }
  if {$failed} {
    give_up "$kind: $message"
  }
}

# STA-1212 is the kit's known output-pin timing group, as the platform's own suppressions say.
# STA-198 names each cell that links as a black box; only cells without pins may (taps, fillers).
suppress_msg 1212 198
foreach library [concat $::env(FLAT_LIBERTY) $::env(FLAT_SLICE_VIEW)] {
  if {![file readable $library]} {
    give_up "missing file $library"
  }
  read_checked "Liberty $library" [list read_liberty $library]
}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $file]} {
    give_up "missing file $file"
  }
}
read_checked "Verilog" [list read_verilog $::env(FLAT_TOP_NETLIST)]
read_checked "link" {link_design hlu_top}
set views [get_cells -quiet -filter "ref_name == hlu_slice" *]
if {[llength $views] != $::env(FLAT_SLICE_COUNT) || [get_property [lindex $views 0] is_hierarchical]} {
  give_up "the top's slices are not $::env(FLAT_SLICE_COUNT) timing views"
}
foreach instance [get_cells -filter "is_hierarchical == 0" *] {
  if {[[$instance cell] liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
    give_up "[get_full_name $instance] ([get_property $instance ref_name]) has pins but no timing model"
  }
}
read_checked "SPEF" [list read_spef $::env(FLAT_TOP_SPEF)]
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  if {![file readable $file]} {
    give_up "missing file $file"
  }
  read_checked "SDC $file" [list read_sdc $file]
}
set chosen [array get ::clock_arrival::chosen]
if {[llength $chosen] != 2} {
  give_up "the top's constraints chose [expr {[llength $chosen] / 2}] reference registers, expected 1"
}
lassign $chosen key pin
set name [lindex [split $key ,] 1]
puts $channel "reference\t$name\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
close $channel
puts "reference $name"
