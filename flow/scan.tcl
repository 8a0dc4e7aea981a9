# Scan insertion by odb

proc scan_flops {} {
  set flops {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} {
      lappend flops $instance
    }
  }
  return $flops
}

# Each DFFHQN becomes the SDFH of the same drive under the same name, so that register names
# still match the RTL for equivalence.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
      error "no scan flop for [$master getName]"
    }
    set name [$instance getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$instance findITerm $pin] getNet]
    }
    set location [$instance getLocation]
    set orientation [$instance getOrient]
    odb::dbInst_destroy $instance
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    $scan setOrient $orientation
    $scan setLocation {*}$location
    incr swapped
  }
  utl::info FLW 1 "$swapped flops swapped for scan flops"
}

proc centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The flops split into stripes of equal count from west to east, one chain each, in the order of
# the chains' pins on the south edge. A chain climbs the west half of its stripe and comes back
# down the east half, so that both ends sit at the south edge. SDFH has only QN, so every stage
# of a chain inverts.
proc stitch_scan_chains {chain_count max_length description {first 0}} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set flops {}
  foreach flop [scan_flops] {
    lassign [centre $flop] x y
    lappend flops [list $x $y $flop]
    [$flop findITerm SE] connect $enable
  }
  set total [llength $flops]
  set length [expr {($total + $chain_count - 1) / $chain_count}]
  if {$length > $max_length} {
    error "$total flops need chains of $length, more than $max_length"
  }

  set chains {}
  for {set chain $first} {$chain < $first + $chain_count} {incr chain} {
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    lappend chains [list [port_x "scan_in\[$chain\]"] $chain]
  }
  set chains [lsort -integer -index 0 $chains]

  set file [open $description w]
  puts $file "# Scan chains of [$block getName], stitched by placement. Each SDFH stage shifts the value at SI and"
  puts $file "# drives QN, its inverse, into the next stage, so a chain of n flops returns scan_in at scan_out"
  puts $file "# n cycles later, inverted when n is odd."
  set flops [lsort -integer -index 0 $flops]
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set chain [lindex $chains $stripe 1]
    set members [lrange $flops [expr {$stripe * $length}] [expr {($stripe + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [concat $up $down]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }
    connect_scan_output $chain $previous [lindex $order end 2]

    set count [llength $order]
    set polarity [expr {$count % 2 ? "inverted" : "true"}]
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $count $polarity"
    foreach entry $order {
      puts $file "  [[lindex $entry 2] getName]"
    }
  }
  close $file
  utl::info FLW 2 "$total flops on $chain_count chains of at most $length"
}

# scan_out keeps its port net; its driver is reconnected to the chain, and the tie cell
# that held it low in the netlist is removed.
proc connect_scan_output {chain net last} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  set master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
  if {$driver ne "NULL" && [llength [input_terms [$driver getInst]]] == 1 && [string match BUF* [$master getName]]} {
    set input [lindex [input_terms [$driver getInst]] 0]
    set old [$input getNet]
    $input connect $net
    remove_if_unloaded $old
    return
  }
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $old
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} {
      return $terminal
    }
  }
  return NULL
}

proc input_terms {instance} {
  set inputs {}
  foreach terminal [$instance getITerms] {
    if {[$terminal isInputSignal]} {
      lappend inputs $terminal
    }
  }
  return $inputs
}

proc remove_if_unloaded {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach terminal [$net getITerms] {
    if {[$terminal isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set instance [$driver getInst]
    if {[llength [input_terms $instance]] == 0} {
      odb::dbInst_destroy $instance
    }
  }
  odb::dbNet_destroy $net
}
