# Register data pins with a setup and a hold check, in one mode of one level

set design $::env(CHECK_DESIGN)
set sdc_files $::env(CHECK_SDC)
set out $::env(CHECK_OUT)

# A placed database is read in openroad, a netlist in sta, which keeps an unknown module as a
# black box.
set openroad [llength [info commands ::utl::teeStringBegin]]
if {$openroad} {
  source $::env(ASAP7)/liberty_suppressions.tcl
}
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
if {$openroad} {
  read_db $design
} else {
  read_verilog $design
  link_design $::env(CHECK_TOP)
}

# Any warning while the constraints are read, such as a name that matches nothing, stops the check.
foreach file $sdc_files {
  if {$openroad} {
    ::utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {read_sdc $file} message]
  if {$openroad} {
    set log [::utl::teeStringEnd]
  } else {
    set log [sta::redirect_string_end]
    puts -nonewline $log
  }
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp {(\[WARNING STA-[0-9]+\]|Warning)[^\n]*} $log warning]} {
    error "$file: $warning"
  }
}

# A pin has a check of a kind when its slack of that kind is finite. Black boxes, such as the
# slices in the top's synthesized netlist, have no register pins here.
proc checked {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e9}]
}

set registers [all_registers -edge_triggered]
set total 0
set setup 0
set hold 0
set both 0
foreach pin [all_registers -edge_triggered -data_pins] {
  incr total
  set has_setup [checked [get_property $pin slack_max]]
  set has_hold [checked [get_property $pin slack_min]]
  incr setup $has_setup
  incr hold $has_hold
  incr both [expr {$has_setup && $has_hold}]
}

set channel [open $out w]
puts $channel "registers [llength $registers] data_pins $total setup $setup hold $hold both $both"
close $channel
