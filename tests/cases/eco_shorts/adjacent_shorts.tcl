# Two abutting cells at the west end of the spine, each with a short between two of its own pins'
# nets, written as the router reports them. A rebuild of commit 6dee629 left such a pair, 0.57 um
# apart, and its first ECO round stopped on the second cell.
read_db $::env(TOP_BUILD)/$::env(TOP_ECO_INPUT).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc signal_nets {instance} {
  set nets {}
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# logic gates in the spine's rows, west first
set spine_top [expr {round($::env(TOP_SPINE) * $units)}]
set cells {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isSequential] || ![regexp {^(A|O|NAND|NOR|XOR|XNOR|MAJ)} [$master getName]]
      || [llength [signal_nets $instance]] < 3} {
    continue
  }
  set box [$instance getBBox]
  if {[$box yMax] > $spine_top} {
    continue
  }
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] $instance]
}
set cells [lsort -integer -index 0 $cells]

set starts {}
foreach cell $cells {
  lassign $cell x1 y1 x2 instance
  dict set starts "$x1 $y1" $instance
}
set pair {}
foreach cell $cells {
  lassign $cell x1 y1 x2 instance
  if {[dict exists $starts "$x2 $y1"]} {
    set pair [list $instance [dict get $starts "$x2 $y1"]]
    break
  }
}
if {![llength $pair]} {
  error "no two abutting logic gates with three signal nets each in the spine's rows"
}

set report [open $::env(CASE_REPORT) w]
set names [open $::env(CASE_CELLS) w]
foreach instance $pair {
  lassign [signal_nets $instance] net_a net_b
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts $report "violation type: Short"
  puts $report "\tsrcs: net:$net_a net:$net_b"
  puts $report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M2" [expr {$x - 0.02}] [expr {$y - 0.009}] [expr {$x + 0.02}] [expr {$y + 0.009}]]
  puts $names [$instance getName]
  utl::info FLW 30 "short between $net_a and $net_b at ([format %.3f $x], [format %.3f $y]) um, inside [$instance getName] ([[$instance getMaster] getName])"
}
close $report
close $names
