# Flat timing of the top and its eight slices at one mode and one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATH_COUNT)
file mkdir $out
set results [open $out/results.txt w]
set report [open $out/session.txt w]

proc record {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

proc say {line} {
  puts $::report $line
  flush $::report
  puts $line
}

proc fail {reason} {
  record fail $reason
  say "FAIL: $reason"
}

set start [clock seconds]
proc step {name} {
  puts "-- $name, [expr {[clock seconds] - $::start}] s"
}

proc present {file} {
  if {[file isfile $file] && [file readable $file]} {
    return 1
  }
  fail "missing file $file"
  return 0
}

# Runs one reading command; an error or any warning that it prints fails the session.
proc read_checked {kind command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  foreach warning [lrange $warnings 0 2] {
    fail "$kind: $warning"
  }
  if {[llength $warnings] > 3} {
    fail "$kind: [expr {[llength $warnings] - 3}] more warnings"
  }
  if {$failed} {
    fail "$kind: $message"
  }
  return [expr {!$failed}]
}

say "flat timing, mode $mode, $corner corner"
record mode $mode
record corner $corner

# libraries of the corner; the SRAM's typical view serves both corners
# STA-1212 is the kit's known output-pin timing group, as the platform's own suppressions say.
# STA-198 names each cell that links as a black box; these are checked one by one below.
step "libraries"
suppress_msg 1212 198
foreach library $::env(FLAT_LIBERTY) {
  if {![present $library] || ![read_checked "Liberty $library" [list read_liberty $library]]} {
    exit 1
  }
}

# netlists: the slice module first, then the top that instantiates it
step "netlists"
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
foreach netlist [list $slice_netlist $top_netlist] {
  if {![present $netlist] || ![read_checked "Verilog $netlist" [list read_verilog $netlist]]} {
    exit 1
  }
  record input netlist $netlist [file mtime $netlist]
}
if {![read_checked "link" {link_design hlu_top}]} {
  exit 1
}

# every slice instance must be the slice's netlist, not a black box
set slices [get_cells -quiet -filter "ref_name == hlu_slice" *]
set slice_names {}
foreach slice $slices {
  lappend slice_names [get_full_name $slice]
}
set slice_names [lsort -dictionary $slice_names]
if {[llength $slice_names] != $::env(FLAT_SLICE_COUNT)} {
  fail "[llength $slice_names] instances of hlu_slice in $top_netlist, expected $::env(FLAT_SLICE_COUNT)"
}
set slice_cells {}
foreach name $slice_names {
  set slice [get_cells $name]
  if {![get_property $slice is_hierarchical]} {
    fail "$name is not linked to the slice netlist $slice_netlist"
    continue
  }
  lappend slice_cells [llength [get_cells -quiet $name/*]]
}
if {[llength [lsort -unique $slice_cells]] > 1 || [lsearch -exact $slice_cells 0] >= 0} {
  fail "slice instances hold different cell counts: $slice_cells"
}

# A leaf without a timing model may only be a physical cell (taps, fillers) with no pins.
set physical 0
set untimed 0
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[[$instance cell] liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    incr untimed
    if {$untimed <= 10} {
      fail "[get_full_name $instance] ([get_property $instance ref_name]) has pins but no timing model"
    }
  } else {
    incr physical
  }
}
if {$untimed > 10} {
  fail "[expr {$untimed - 10}] more instances without a timing model"
}
set leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
say "cells: $leaves leaves, $physical of them physical cells without timing; in each slice [lindex $slice_cells 0], physical cells included"
record cells $leaves $physical

# parasitics: the top's own extraction, then the slice's once for each instance
step "parasitics"
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
if {[present $top_spef]} {
  record input spef $top_spef [file mtime $top_spef]
  read_checked "SPEF $top_spef" [list read_spef $top_spef]
}
if {[present $slice_spef]} {
  record input spef $slice_spef [file mtime $slice_spef]
  foreach name $slice_names {
    read_checked "SPEF $slice_spef at $name" [list read_spef -path $name $slice_spef]
  }
}

# every driver must be annotated, across the slice boundaries too
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts -nonewline $channel $log
close $channel
# A driver whose net has no load, such as an input port that nothing reads, is listed but not counted.
set unannotated 0
set unloaded 0
set found 0
set kind ""
foreach line [split $log "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr found
  } elseif {[string match " *" $line]} {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      fail "report_parasitic_annotation names $name, which is no pin or port"
    } elseif {$kind eq "unannotated" && [llength [get_fanout -from $driver -flat -pin_levels 1]] < 2} {
      incr unloaded
    } else {
      incr unannotated
      if {$unannotated <= 10} {
        fail "$kind driver $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in report_parasitic_annotation: $line"
  }
}
if {!$found} {
  fail "report_parasitic_annotation gave no count"
}
if {$unannotated > 10} {
  fail "[expr {$unannotated - 10}] more unannotated drivers (annotation.rpt)"
}
say "parasitics: $unannotated drivers unannotated, $unloaded more without a load"
record unloaded $unloaded
record unannotated $unannotated

# constraints of the mode, with the clock propagated through the built tree
step "constraints"
set ::clock_tree_built 1
# The top's port budgets refer to the register that its constraints choose on the top alone, as in
# the top's own sign-off (reference.tcl): at_mean_arrival over the flat netlist would take the
# register nearest the mean of every flop, most of them the slices', which the tree clocks about
# 50 ps ahead of the top's at the slow corner. The call is replaced by that register in a copy of
# the constraint file, once in all.
set reference $::env(FLAT_REFERENCE)
proc flat_port_reference {clock} {
  # at_mean_arrival also propagates the built tree's clocks
  set_propagated_clock [all_clocks]
  return [list -clock $clock -reference_pin [get_pins $::reference]]
}
if {$reference eq ""} {
  fail "no reference register from the top alone"
}
set replaced 0
foreach file $::env(FLAT_SDC) {
  record input sdc $file
  if {![present $file]} {
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {\[at_mean_arrival clk\]} $text {[flat_port_reference clk]} text]
  if {!$count || $reference eq ""} {
    read_checked "SDC $file" [list read_sdc $file]
    continue
  }
  incr replaced $count
  set copy $out/[file rootname [file tail $file]]_reference.sdc
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_checked "SDC $file (port reference $reference)" [list read_sdc $copy]
}
if {$reference ne "" && $replaced != 1} {
  fail "the constraints call at_mean_arrival clk $replaced times, expected once"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_full_name $clock] is not propagated"
  }
}
set references {}
if {[info exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    fail "the constraints chose a reference register over the flat netlist: [lindex [split $key ,] 1]"
  }
}
if {$reference ne ""} {
  if {[llength [get_pins -quiet $reference]] == 1} {
    lappend references $reference
  } else {
    fail "the top's reference register $reference is [llength [get_pins -quiet $reference]] pins in the flat netlist"
  }
}

# scan enable as the slices' own modes hold it: at 0 on every scan flop and clock gate, and free
# in shift
set expected [expr {$mode eq "shift" ? "X" : 0}]
foreach {kind pattern} {"scan flop" SDF* "clock gate" ICG*} {
  set values {}
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] {
    dict incr values [sta::pin_sim_logic_value [get_pins -of_objects $instance -filter "name == SE"]]
  }
  say "scan enable at each $kind: $values"
  record scan-enable $kind $values
  if {![dict size $values]} {
    fail "no $kind found"
  }
  dict for {value count} $values {
    if {$value ne $expected} {
      fail "scan enable is $value at $count of each $kind, expected $expected"
    }
  }
}

# unconstrained endpoints, unclocked registers and loops
step "constraint checks"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
set channel [open $out/check_setup.rpt w]
puts -nonewline $channel $log
close $channel
set unconstrained 0
foreach line [split $log "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
    fail "$count unconstrained endpoints (check_setup.rpt)"
  } elseif {[string match "Warning*" $line]} {
    fail "check_setup: $line"
  } elseif {[string trim $line] ne "" && ![string match " *" $line]} {
    fail "unparsed line in check_setup: $line"
  }
}
record unconstrained $unconstrained

# the region of a pin: top, or the slice that holds it
proc region {pin} {
  set name [get_full_name $pin]
  foreach slice $::slice_names {
    if {[string first "$slice/" $name] == 0} {
      return [lsearch -exact $::slice_names $slice]
    }
  }
  return top
}

proc region_label {region} {
  if {$region eq "top"} {
    return top
  }
  return "slice $region"
}

# the regions that a path's data passes, from its startpoint to its endpoint
proc route {path_end} {
  set pins [[$path_end path] pins]
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  set first [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
  set last [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
  if {$first < 0 || $last < 0} {
    error "path pins miss the startpoint or the endpoint"
  }
  if {$first <= $last} {
    set pins [lrange $pins $first $last]
  } else {
    set pins [lreverse [lrange $pins $last $first]]
  }
  set regions {}
  foreach pin $pins {
    set here [region $pin]
    if {[lindex $regions end] ne $here} {
      lappend regions $here
    }
  }
  set labels {}
  foreach here $regions {
    lappend labels [region_label $here]
  }
  return [join $labels " > "]
}

# full reports of the same paths, with the slice pins that they cross
proc write_paths {file path_ends} {
  set options {-format full_clock_expanded -fields {slew capacitance input_pin fanout hierarchical_pins} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_begin $file
  if {[llength $path_ends]} {
    sta::report_path_ends $path_ends
  } else {
    sta::report_line "no paths"
  }
  sta::redirect_file_end
}

proc report_paths {check title path_ends} {
  say "$title"
  say [format "  %9s %9s  %-26s %s" slack skew route "startpoint -> endpoint"]
  foreach path_end [lrange $path_ends 0 [expr {$::path_count - 1}]] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    # a port's budget carries its reference latency, so only register to register has a skew
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
      set skew -
    } else {
      set skew [format %.1f [sta::time_sta_ui [$path_end clk_skew]]]
    }
    set line [format "  %9.1f %9s  %-26s %s -> %s" $slack $skew [route $path_end] $start $end]
    say $line
    record $check $slack $skew [route $path_end] $start $end
  }
  if {![llength $path_ends]} {
    say "  none"
  }
}

# setup and hold: worst slack, total negative slack, violating endpoints, worst paths
step "timing"
set boundary_pins {}
foreach name $slice_names {
  if {[get_property [get_cells $name] is_hierarchical]} {
    set boundary_pins [concat $boundary_pins [get_pins -of_objects [get_cells $name]]]
  }
}
set sram_inputs {}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend sram_inputs $pin
    }
  }
}
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set violations [sta::endpoint_violation_count $delay]
  say [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %d violating endpoints" \
    $check $worst $total $violations]
  record $check-worst $worst
  record $check-total $total
  record $check-violations $violations
  if {$worst < 0 || $violations} {
    fail "$check slack [format %.1f $worst] ps, $violations violating endpoints"
  }

  set path_ends [find_timing_paths -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  report_paths $check-path "worst $check paths" $path_ends
  write_paths $out/${check}_paths.rpt [lrange $path_ends 0 [expr {$path_count - 1}]]

  # paths that start, end or pass inside a slice and leave it
  set path_ends {}
  if {[llength $boundary_pins]} {
    set path_ends [find_timing_paths -through $boundary_pins -path_delay $delay \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  }
  report_paths $check-boundary "worst $check paths across a slice boundary" $path_ends
  write_paths $out/${check}_boundary_paths.rpt [lrange $path_ends 0 [expr {$path_count - 1}]]

  # paths into the SRAMs, whose hold rests on their early clock
  set path_ends {}
  if {[llength $sram_inputs]} {
    set path_ends [find_timing_paths -to $sram_inputs -path_delay $delay \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  }
  report_paths $check-sram "worst $check paths into the SRAMs" $path_ends
  write_paths $out/${check}_sram_paths.rpt [lrange $path_ends 0 [expr {$path_count - 1}]]
}

# clock insertion delay, early and late, at the rising edge of each register's clock pin
step "clock insertion delay"
set groups {top-flops slice-flops sram-clock}
foreach group $groups {
  set early($group) {}
  set late($group) {}
}
foreach index [lsearch -all $slice_names *] {
  set early(slice-$index) {}
  set late(slice-$index) {}
  set early(sram-$index) {}
  set late(sram-$index) {}
}
set unclocked 0
set sram_pins {}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64" *] {
  lappend sram_pins [get_pins -of_objects $sram -filter "name == clk"]
}
set sram_count [llength $sram_pins]
if {$sram_count != 8 * [llength $slice_names]} {
  fail "$sram_count SRAM clock pins, expected [expr {8 * [llength $slice_names]}]"
}
set sram_names {}
foreach pin $sram_pins {
  dict set sram_names [get_full_name $pin] 1
}
foreach {kind pins} [list flop [all_registers -edge_triggered -clock_pins] sram $sram_pins] {
  foreach pin $pins {
    if {$kind eq "flop" && [dict exists $sram_names [get_full_name $pin]]} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || $max > 1e6} {
      incr unclocked
      continue
    }
    set here [region $pin]
    if {$kind eq "sram"} {
      set keys [list sram-clock sram-$here]
    } elseif {$here eq "top"} {
      set keys top-flops
    } else {
      set keys [list slice-flops slice-$here]
    }
    foreach key $keys {
      lappend early($key) $min
      lappend late($key) $max
    }
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins without a clock arrival"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

say "clock insertion delay, ps (early min and max, late min and max, late mean)"
set keys $groups
foreach index [lsearch -all $slice_names *] {
  lappend keys slice-$index sram-$index
}
foreach key $keys {
  if {![llength $late($key)]} {
    fail "no clock pins in group $key"
    continue
  }
  set figures [list [llength $late($key)] \
    [tcl::mathfunc::min {*}$early($key)] [tcl::mathfunc::max {*}$early($key)] \
    [tcl::mathfunc::min {*}$late($key)] [tcl::mathfunc::max {*}$late($key)] [mean $late($key)]]
  say [format "  %-12s %6d pins  %7.1f %7.1f  %7.1f %7.1f  %7.1f" $key {*}$figures]
  record latency $key {*}$figures
}

# The port budgets refer to the top's register nearest the mean arrival over the top's flops, as in
# the top's own sign-off; its latency here is read on the flat netlist.
foreach name $references {
  set pin [get_pins $name]
  set figures [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  say [format "  port budgets refer to %s, early %.1f, late %.1f" $name {*}$figures]
  record reference $name {*}$figures
}
if {![llength $references]} {
  say "  port budgets refer to no register"
}

# skew across the levels, from the extremes and the means of each group
proc skew_between {capture launch} {
  upvar #0 early early late late
  set spread_low [expr {[tcl::mathfunc::min {*}$early($capture)] - [tcl::mathfunc::max {*}$late($launch)]}]
  set spread_high [expr {[tcl::mathfunc::max {*}$late($capture)] - [tcl::mathfunc::min {*}$early($launch)]}]
  set means [expr {[mean $late($capture)] - [mean $late($launch)]}]
  say [format "  %-12s against %-10s  mean %7.1f  range %7.1f to %7.1f" $capture $launch $means $spread_low $spread_high]
  record skew $capture $launch $means $spread_low $spread_high
}
say "skew across the levels, ps (capture latency less launch latency)"
if {[llength $late(top-flops)] && [llength $late(slice-flops)]} {
  skew_between slice-flops top-flops
}
if {[llength $late(sram-clock)] && [llength $late(slice-flops)]} {
  skew_between sram-clock slice-flops
}
report_clock_skew -setup -digits 1 > $out/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $out/clock_skew.rpt
report_clock_latency -digits 1 > $out/clock_latency.rpt

record complete
close $results
close $report
