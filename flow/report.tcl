# Stage reports shared by the flow's stages

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {TAPCELL* tap SDF* flop DFF* flop ICG* "clock gate" BUF* buffer INV* inverter HB* buffer TIE* tie} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc report_cell_counts {file} {
  set counts {}
  set areas {}
  set cells 0
  set slvt 0
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set kind [cell_kind $master]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $kind
    if {![dict exists $areas $kind]} {
      dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind ni {macro tap}} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set channel [open $file w]
  foreach kind {flop "clock gate" logic buffer inverter tie tap macro} {
    dict incr counts $kind 0
    if {![dict exists $areas $kind]} {
      dict set areas $kind 0.0
    }
    set line [format "%-12s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    puts $channel $line
    puts $line
  }
  set line [format "%-12s %7d, SLVT %d (%.1f%%)" "cells" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $channel "$line\n(cells: standard cells without taps)"
  puts $line
  close $channel
}

proc report_worst_paths {count file} {
  set channel [open $file w]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set line [format "%8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $channel $line
    puts $line
  }
  close $channel
}

# Flops behind each core link port, through port buffers and inverters, and their depth below
# the core's north edge
proc report_port_registers {pattern file} {
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  set depths {}
  foreach terminal [$block getBTerms] {
    if {![string match $pattern [$terminal getName]]} {
      continue
    }
    foreach flop [port_flops [$terminal getNet] [$terminal getIoType]] {
      set box [$flop getBBox]
      lappend depths [expr {($top - ([$box yMin] + [$box yMax]) / 2) / 1000.0}]
    }
  }
  set depths [lsort -real $depths]
  set total [llength $depths]
  set channel [open $file w]
  foreach limit {5 10 15 20 40} {
    set within 0
    foreach depth $depths {
      if {$depth <= $limit} {
        incr within
      }
    }
    set line [format "port flops within %2d um of the north edge: %5d of %d" $limit $within $total]
    puts $channel $line
    puts $line
  }
  set line [format "deepest port flop: %.1f um" [lindex $depths end]]
  puts $channel $line
  puts $line
  close $channel
}

proc port_flops {net direction} {
  set flops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach terminal [$net getITerms] {
      set instance [$terminal getInst]
      set kind [cell_kind [$instance getMaster]]
      if {$direction eq "INPUT" && [$terminal isInputSignal]} {
        if {$kind eq "flop"} {
          lappend flops $instance
        } elseif {$kind in {buffer inverter}} {
          lappend nets [[$instance findITerm Y] getNet]
        }
      }
      if {$direction eq "OUTPUT" && [$terminal isOutputSignal]} {
        if {$kind eq "flop"} {
          lappend flops $instance
        } elseif {$kind in {buffer inverter}} {
          lappend nets [[$instance findITerm A] getNet]
        }
      }
    }
  }
  return $flops
}
