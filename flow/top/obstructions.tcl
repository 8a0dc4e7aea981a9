# The grid's M5 obstructions over the spine cover each M7 strap's width (0.552 um), more than the
# via stacks' own M5 metal (0.504 um). Two port pins at the south edge stand 0.048 um from such an
# obstruction, where the rule asks 0.072 um of a shape that wide, and the router marks them,
# although the stacks' metal stands the full 0.072 um away (scan_out[117] and scan_in[29] in
# top-route-4, clean-3 and clean-4). The obstruction's side that faces such a pin is moved back to
# the rule's spacing, wherever the supply's own metal on that layer still lies inside it. The grid
# stage does this as it draws them, so the first route no longer meets them.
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
