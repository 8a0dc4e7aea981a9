source flow/top/load.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $::env(TOP_BUILD)/5_route.odb
set reports $::env(TOP_BUILD)/logs
set block [ord::get_db_block]

# Input hold paths that repair_timing leaves, on the routed top. As repair_input_hold (load.tcl),
# a delay cell goes in front of the gate pin nearest the endpoint whose setup slack covers about
# twice the cell's delay, for that pin alone, with scan_en at 0 and at 1; but where no pin takes
# the cell that the whole miss needs, the largest cell that a pin can take goes in, and the next
# round goes on from there. The parasitics stay those of the extraction, and the new nets are
# timed without wire until the stage extracts again.
proc repair_routed_input_hold {margin prefix} {
  set cells {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 18 HB3xp67_ASAP7_75t_L 24 HB4xp67_ASAP7_75t_L 31}
  set ratio 2.2
  set count 0
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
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

# The grid's M5 obstructions over the spine cover each M7 strap's width (0.552 um), more than the
# via stacks' own M5 metal (0.504 um). Two port pins at the south edge stand 0.048 um from such an
# obstruction, where the rule asks 0.072 um of a shape that wide, and the router marks them,
# although the stacks' metal stands the full 0.072 um away (scan_out[117] and scan_in[29] in
# top-route-4). The obstruction's side that faces such a pin is moved back to the rule's spacing,
# wherever the supply's own metal on that layer still lies inside it.
proc trim_obstructions_at_pins {} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach port [$block getBTerms] {
    foreach bpin [$port getBPins] {
      foreach pin [$bpin getBoxes] {
        set layer [$pin getTechLayer]
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[$box getTechLayer] ne $layer || [$box yMin] >= [$pin yMax] || [$box yMax] <= [$pin yMin]} {
            continue
          }
          set width [expr {min([$box getDX], [$box getDY])}]
          set spacing [$layer getSpacing $width 0]
          set x1 [$box xMin]
          set x2 [$box xMax]
          if {$x2 <= [$pin xMin] && [$pin xMin] - $x2 < $spacing} {
            set x2 [expr {[$pin xMin] - $spacing}]
          } elseif {$x1 >= [$pin xMax] && $x1 - [$pin xMax] < $spacing} {
            set x1 [expr {[$pin xMax] + $spacing}]
          } else {
            continue
          }
          # the supply's metal on this layer inside the old obstruction must stay covered
          set covered 1
          foreach net [$block getNets] {
            if {![$net isSpecial]} {
              continue
            }
            foreach swire [$net getSWires] {
              foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                  continue
                }
                if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]
                    || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
                  continue
                }
                if {[$shape xMin] < $x1 || [$shape xMax] > $x2} {
                  set covered 0
                }
              }
            }
          }
          if {!$covered} {
            utl::warn FLW 12 "obstruction at [$box xMin] [$box yMin] on [$layer getName] kept: supply metal within the rule's spacing of [$port getName]"
            continue
          }
          set y1 [$box yMin]
          set y2 [$box yMax]
          odb::dbObstruction_destroy $obstruction
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
          incr trimmed
        }
      }
    }
  }
  utl::info FLW 13 "$trimmed obstructions trimmed to the rule's spacing from a port pin"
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
# on the long spine nets as repeaters, and setup fell from +6.3 to -391.2 ps.
set_dont_use $::env(TOP_HOLD_CELLS)

# extracted parasitics of the routed top, with scan_en free so that the shift nets count too
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/5_route.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical_before.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco-before $reports/5_2_eco_timing_before.rpt
unset_case_analysis [get_ports scan_en]

# Placement before the edits, so that every net whose pins the edits add or move is routed again.
set before {}
set masters {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# Slew and capacitance first, with a margin for the longer wires of the nets routed again, then
# hold below its margin with scan_en free.
global_route -start_incremental
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose

# Setup in functional mode, to a margin that covers the change of routing on the nets routed
# again. top-eval-6 left one spine path 14.8 ps short at global route, behind a wire whose
# slew (522 ps) only repair_design mends.
set setup_margin 5
set_case_analysis 0 [get_ports scan_en]
if {[scene_slack slow max] < $setup_margin} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -verbose
}
unset_case_analysis [get_ports scan_en]

# Hold below its margin in both values of scan_en, then the input paths that repair_timing leaves
# (RSZ-0064): top-eval-6 kept disp_req_data into disp_req_ready at -7.9 ps, since its buffers
# would have gone on a net whose other loads are 1.3 ps from setup.
if {[worst_hold] < $::env(TOP_HOLD_MARGIN)} {
  repair_hold $::env(TOP_HOLD_MARGIN)
  set_dont_use $::env(TOP_HOLD_CELLS)
  repair_routed_input_hold $::env(TOP_HOLD_MARGIN) eco_input_hold
}
# Unchanged cells are locked while the new and resized ones are legalized. Left free, every one of
# the top's 21,020 cells moved by 0.2 um on average, and 12,142 nets had to be routed again.
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
utl::info FLW 7 "[llength $locked] unchanged cells held in place"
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 4 "[dict size $touched] nets routed again after the edits"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
# The slice's ECO route stopped on DRT-1231 (a pin without access point) on untouched pins among
# kept wires (slice-route-3 and slice-route-5). Should the top's stop there, every wire is taken
# up and the top is routed again on its guides.
if {[catch {detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1} message]} {
  if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
    error $message
  }
  utl::warn FLW 10 "detailed route stopped on a pin without access point; every wire is taken up"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
}
check_placement -verbose
# buffers added here get their supply pins too
global_connect
write_db $::env(TOP_BUILD)/5_2_eco.odb

# timing on extracted parasitics; the database is written first, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_ASAP7)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/5_2_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_BUILD)/5_2_eco.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco $reports/5_2_eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/5_2_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_2_eco_hold_fast.rpt
report_cell_counts $reports/5_2_eco_cells.rpt
