source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
source flow/top/names.tcl
source flow/top/obstructions.tcl
set stage $::env(TOP_ECO_STAGE)
read_db $::env(TOP_BUILD)/$::env(TOP_ECO_INPUT).odb
set reports $::env(TOP_BUILD)/logs
set block [ord::get_db_block]
rename_nets_apart_from_instances

# Input hold paths that repair_timing leaves, on the routed top. As repair_input_hold (load.tcl),
# a delay cell goes in front of the gate pin nearest the endpoint whose setup slack covers about
# twice the cell's delay, for that pin alone, with scan_en at 0 and free; but where no pin takes
# the cell that the whole miss needs, the largest cell that a pin can take goes in, and the next
# round goes on from there. The new nets are timed without wire until the next estimate.
proc repair_routed_input_hold {margin prefix} {
  set cells {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 18 HB3xp67_ASAP7_75t_L 24 HB4xp67_ASAP7_75t_L 31}
  set ratio 2.2
  set count 0
  foreach value {0 free} {
    scan_enable $value
    for {set round 0} {$round < 6} {incr round} {
      set moves {}
      foreach scene {fast slow} {
        set endpoints {}
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
          -group_path_count 200 -endpoint_path_count 1] {
          lappend endpoints [$end pin]
        }
        foreach endpoint $endpoints {
          set end [lindex [find_timing_paths -to $endpoint -path_delay min -scenes $scene] 0]
          set pins [[$end path] pins]
          if {![[lindex $pins end] is_top_level_port]} {
            continue
          }
          set need [expr {$margin - [$end slack] * 1e12}]
          set best {}
          foreach pin [lrange $pins 0 end-2] {
            if {[get_property $pin direction] ne "input"} {
              continue
            }
            set setup [get_property $pin slack_max]
            if {$setup eq ""} {
              continue
            }
            # the smallest cell that covers the miss, else the largest that this pin takes
            set fit {}
            foreach {name delay} $cells {
              if {$setup > $ratio * $delay + $margin} {
                set fit [list $name $delay]
                if {$delay >= $need} {
                  break
                }
              }
            }
            if {![llength $fit]} {
              continue
            }
            if {![llength $best] || [lindex $fit 1] > [lindex $best 2]} {
              set best [list $pin {*}$fit]
            }
            if {[lindex $fit 1] >= $need} {
              break
            }
          }
          if {[llength $best]} {
            lassign $best pin cell
            dict set moves [get_full_name $pin] [list $pin $cell]
          }
        }
      }
      if {![dict size $moves]} {
        break
      }
      dict for {name move} $moves {
        lassign $move pin cell
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name "${prefix}_$count" -net_name "${prefix}_$count"
        incr count
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 11 "$count delay cells at gate pins on input hold paths of the routed top"
}

# A clock leaf whose sinks lie on both sides of its driver, far apart, reaches its far sinks with a
# slow edge: in top-route-4, spine stage 7's wave_out_slice[2:0] and bist_address[2:0] sat 82 to
# 86 um from their leaf drivers, at 106 ps (slow corner, flow) and 101.9 ps (typical, sign-off)
# against a limit of 60 ps, while the same leaves' near sinks saw 33 to 38 ps. The sinks over the
# limit on each such leaf get a buffer of the tree's own type, placed half way between the leaf's
# driver and their centre, so that neither wire is more than half the old length.
proc split_far_clock_sinks {limit buffer prefix} {
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    dict lappend groups [get_nets -of_objects $pin] $pin
  }
  set count 0
  dict for {net pins} $groups {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock net [get_full_name $net] has [llength $driver] drivers"
    }
    set box [[[sta::sta_to_db_pin $driver] getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round(($dx + $sx / [llength $pins]) / 2)}]
    set y [expr {round(($dy + $sy / [llength $pins]) / 2)}]
    set name "${prefix}_$count"
    # insert_buffer appends a number to the names
    set instance [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name $name]]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    utl::info FLW 15 "clock leaf [get_full_name $net]: [llength $pins] sinks over $limit ps moved behind [$instance getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    incr count
  }
  utl::info FLW 16 "$count clock leaves split at their far sinks"
}

proc take_up_wires {} {
  set taken 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  utl::info FLW 17 "$taken nets' wires taken up"
}

proc global_route_top {report} {
  foreach {layer adjustment} $::env(TOP_GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose
}

# A short that the router leaves between two pins of one cell comes back at the same place from
# the same placement: top-route-4 and its ECO both ended on an M2 short between the A1 and B1 pins
# of the OAI221xp5 at (705.9, 7.8) um. Each such cell of the last route's report gets free sites on
# both sides, so that legalization moves it to a place with room for its pins. Moved by a few
# sites alone, the cell went straight back to its old place (top-eco-3).
proc move_cells_at_shorts {report sites} {
  set block [ord::get_db_block]
  set moved {}
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![string match "violation type: Short*" [lindex $lines $index]]} {
      continue
    }
    set sources [lindex $lines [expr {$index + 1}]]
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [lindex $lines [expr {$index + 2}]] -> x1 y1 x2 y2]} {
      error "unparsed short in $report near line [expr {$index + 1}]"
    }
    # a short of one net to the grid's obstruction has no cell to move, and the net is routed again
    set nets [regexp -all -inline {net:\S+} $sources]
    if {![string match "*srcs:*" $sources] || [llength $nets] == 0 || [llength $nets] > 2} {
      error "unparsed short in $report near line [expr {$index + 1}]"
    }
    if {[llength $nets] == 1} {
      utl::info FLW 23 "short of [string range [lindex $nets 0] 4 end] at ($x1, $y1) with no second net: no cell to move, the net is routed again"
      continue
    }
    lassign [lmap net $nets {string range $net 4 end}] first second
    set units [$block getDbUnitsPerMicron]
    set x [expr {round(($x1 + $x2) / 2 * $units)}]
    set y [expr {round(($y1 + $y2) / 2 * $units)}]
    # the route named the nets before rename_nets_apart_from_instances
    foreach name {first second} {
      set net [$block findNet [set $name]]
      if {$net eq "NULL" && [$block findInst [set $name]] ne "NULL"} {
        set net [$block findNet "[set $name]_net"]
      }
      if {$net eq "NULL"} {
        error "net [set $name] of the short at ($x1, $y1) is not in the database"
      }
      set $name $net
    }
    set found 0
    foreach terminal [$first getITerms] {
      set instance [$terminal getInst]
      set box [$instance getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      foreach other [$instance getITerms] {
        if {[$other getNet] eq $second} {
          dpl::set_padding_inst $instance $sites $sites
          dict set moved [$instance getName] [list $instance [$instance getLocation]]
          utl::info FLW 19 "[$instance getName] gets $sites free sites on each side, at the short between [$first getName] and [$second getName]"
          set found 1
        }
      }
    }
    if {!$found} {
      utl::info FLW 24 "short between [$first getName] and [$second getName] at ($x1, $y1) lies in no cell of both: no cell to move, the nets are routed again"
    }
  }
  return $moved
}

# The cells within the given sites of a cell in its row, on both sides or on one.
proc room_beside {instance sites} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  return [room_beside_side $instance [expr {$sites * $site}] both]
}

proc room_beside_side {instance reach side} {
  set block [ord::get_db_block]
  set box [$instance getBBox]
  set left [expr {$side eq "east" ? [$box xMax] : [$box xMin] - $reach}]
  set right [expr {$side eq "west" ? [$box xMin] : [$box xMax] + $reach}]
  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $instance || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]
        || [$other_box xMax] <= $left || [$other_box xMin] >= $right} {
      continue
    }
    lappend neighbours [$other getName]
  }
  return $neighbours
}

# Legalization with every cell held but the given ones.
proc legalize_only {free} {
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $free $instance] < 0} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
}

# A cell at a short must leave its place or find the padded sites free where it stands. When two
# cells at shorts abut, legalization moves one and then finds the other's place legal, since its
# neighbour has gone (a rebuild of commit 6dee629: _06319_ moved and _06334_, 0.57 um away,
# stayed). A cell that stays without that room is shifted past its padding, to the side with
# more free sites, and legalized again; one that still has no room stops the stage.
proc check_cells_at_shorts {moved sites} {
  set stuck {}
  dict for {name move} $moved {
    lassign $move instance location
    if {[$instance getLocation] ne $location} {
      utl::info FLW 20 "$name moved from $location to [$instance getLocation]"
    } elseif {![llength [room_beside $instance $sites]]} {
      utl::info FLW 21 "$name stays at $location, which has $sites free sites on each side now that its neighbours moved"
    } else {
      lappend stuck $instance
    }
  }
  if {![llength $stuck]} {
    return
  }
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach instance $stuck {
    lassign [$instance getLocation] x y
    set width [[$instance getMaster] getWidth]
    set step [expr {$width + 2 * $sites * $site}]
    set shift $step
    if {[llength [room_beside_side $instance $step east]] > [llength [room_beside_side $instance $step west]]} {
      set shift [expr {-$step}]
    }
    $instance setLocation [expr {$x + $shift}] $y
    utl::info FLW 22 "[$instance getName] stayed at $x $y beside [join [room_beside $instance $sites] {, }]; shifted by [expr {$shift / 1000.0}] um"
  }
  legalize_only $stuck
  foreach instance $stuck {
    set location [dict get $moved [$instance getName]]
    set location [lindex $location 1]
    set neighbours [room_beside $instance $sites]
    if {[$instance getLocation] eq $location || [llength $neighbours]} {
      error "[$instance getName] at [$instance getLocation] has no $sites free sites on each side after a second legalization: [join $neighbours {, }] beside it"
    }
    utl::info FLW 20 "[$instance getName] moved from $location to [$instance getLocation]"
  }
}

trim_obstructions_at_pins

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(TOP_ASAP7)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)
# Delay cells only for hold: in top-route-4's ECO, with them free, repair_design put 83 HB1xp67
# on the long spine nets as repeaters, and setup fell from +6.3 to -391.2 ps. The SLVT ones are
# barred with TOP_DONT_USE.
set_dont_use $::env(TOP_HOLD_CELLS)

# extracted parasitics of the routed top under the renamed nets, with scan_en free so that the
# shift nets count too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_ASAP7)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/${stage}_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/${stage}_before.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_before.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco-before $reports/${stage}_timing_before.rpt
unset_case_analysis [get_ports scan_en]

# Placement before the edits, so that every net whose pins the edits add or move is routed again.
set before {}
set masters {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# The third round, which runs only on markers that the second left, moves cells and routes again
# without repair.
if {$::env(TOP_ECO_REPAIR_ON) ne "none"} {
  # The far sinks of long clock leaves first, since their clock arrival changes.
  split_far_clock_sinks $::env(TOP_CLOCK_SLEW_SPLIT) $::env(TOP_CLOCK_BUFFER) eco_clock_split

  # The first round repairs on global-route parasitics, so every wire is taken up and the top is
  # routed globally again, as in grt.tcl. On the extraction, repair_design saw no wire on the nets
  # that it split: top-route-4's ECO left one repeater at the driver of each long spine net, and
  # last_beat still saw 542 ps of slew. The second round mends what the first left on the extraction.
  if {$::env(TOP_ECO_REPAIR_ON) eq "global_route"} {
    take_up_wires
    global_route_top $reports/${stage}_congestion_before.rpt
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_grt_electrical_before.rpt
    set_case_analysis 0 [get_ports scan_en]
    report_stage_timing eco-grt-before $reports/${stage}_grt_timing_before.rpt
    unset_case_analysis [get_ports scan_en]
  }

  # Slew and capacitance, with a margin for the parasitics' estimate, then setup and hold.
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose

  # Setup in functional mode. The global route's estimate reads below the extraction here
  # (top-eval-6's -14.8 ps at global route came out at +6.3 ps after top-route-4's detailed route).
  set setup_margin 5
  set_case_analysis 0 [get_ports scan_en]
  if {[scene_slack slow max] < $setup_margin} {
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -verbose
  }
  unset_case_analysis [get_ports scan_en]

  # Hold below its margin with scan_en at 0 and free, then the input paths that repair_timing leaves
  # (RSZ-0064): top-eval-6 kept disp_req_data into disp_req_ready at -7.9 ps, since its buffers
  # would have gone on a net whose other loads are 1.3 ps from setup.
  if {[worst_hold] < $::env(TOP_HOLD_MARGIN)} {
    repair_hold $::env(TOP_HOLD_MARGIN)
    set_dont_use $::env(TOP_HOLD_CELLS)
    repair_routed_input_hold $::env(TOP_HOLD_MARGIN) eco_input_hold
  }
}

set moved [move_cells_at_shorts $::env(TOP_ECO_PREVIOUS_DRC) $::env(TOP_SHORT_SHIFT)]

# Unchanged cells are locked while the new, resized and moved ones are legalized. Left free, every
# one of the top's 21,020 cells moved by 0.2 um on average, and 12,142 nets had to be routed again.
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED" && ![dict exists $moved $name]} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
utl::info FLW 7 "[llength $locked] unchanged cells held in place"
check_cells_at_shorts $moved $::env(TOP_SHORT_SHIFT)
set touched {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$instance getLocation]} {
    continue
  }
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 4 "[dict size $touched] nets touched by the edits"

# The edited top is routed globally again and then in detail in a session of its own
# (eco_route.tcl), as top-route-4 was. Kept wires gave DRT-1231 on an untouched pin in top-route-4's
# ECO, and an incremental global route left one of the two new clock nets without guides. That
# ECO's routes, partial and full, also stalled near 640 markers, most of them M1 and M2 spacing
# between clock pins and the rails, which the first route of the same nets had not left; their
# cause is not found.
if {$::env(TOP_ECO_REPAIR_ON) ne "global_route"} {
  take_up_wires
}
global_route_top $reports/${stage}_congestion.rpt
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![llength [$net getGuides]]} {
    error "clock net [$net getName] has no route guides"
  }
}
check_placement -verbose
# buffers added here get their supply pins too
global_connect
write_db $::env(TOP_BUILD)/${stage}_grt.odb
report_cell_counts $reports/${stage}_cells.rpt

# the edited top on global-route parasitics, to judge it before the detailed route
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_grt_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco-grt $reports/${stage}_grt_timing.rpt
