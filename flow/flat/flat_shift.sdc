# Flat timing, scan shift: read after hlu_top_shift.sdc and before hlu_top_common.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so every register behind a
# clock gate would go unclocked. The constant therefore moves from the port to the loads of its
# buffer tree, less the clock gates' SE pins, which stay free and time the gates as open.
unset_case_analysis [get_ports scan_en]
set drivers [list [list [get_ports scan_en] 1]]
set held(0) {}
set held(1) {}
while {[llength $drivers]} {
  set drivers [lassign $drivers next]
  lassign $next driver value
  foreach load [get_fanout -from $driver -flat -pin_levels 1] {
    if {[get_full_name $load] eq [get_full_name $driver]} {
      continue
    }
    set instance [get_cells -of_objects $load]
    set cell [get_lib_cells -of_objects $instance]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    if {[get_property $cell is_buffer]} {
      lappend drivers [list $output $value]
    } elseif {[get_property $cell is_inverter]} {
      lappend drivers [list $output [expr {1 - $value}]]
    } elseif {![string match ICG* [get_property $cell name]]} {
      lappend held($value) $load
    }
  }
}
foreach value {0 1} {
  if {[llength $held($value)]} {
    set_case_analysis $value $held($value)
  }
}
