# typical corner, as sign-off reads power and drop
foreach lib [concat $::env(TOP_LVT_SLOW) $::env(TOP_SLVT_SLOW)] {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_liberty [string map {_slow.lib _typical.lib} $::env(TOP_SLICE_LIB_SLOW)]
read_db $::env(TOP_IR_ODB)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/logs
set name $::env(TOP_IR_NAME)

# Cells added after the grid need their supply pins joined by the grid's own rules, kept in the
# database, and no supply pin may stay open.
global_connect
set open 0
foreach instance [$block getInsts] {
  foreach terminal [$instance getITerms] {
    if {[$terminal getSigType] in {POWER GROUND} && [$terminal getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are on no net after global_connect"
}

# Resistances as sign-off takes them: the kit's, with M8 and M9, which the kit leaves out, at
# sign-off's value.
source $::env(TOP_ASAP7)/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $::env(TOP_IR_M8_M9_RESISTANCE)
}

# The placed top has no workload activity, so its own cells switch at a set input activity.
foreach file $::env(TOP_SDC) {
  read_sdc $file
}
set_power_activity -input -activity $::env(TOP_IR_ACTIVITY)

# The slice's Liberty has no power. Each slice draws its SRAMs at the specification's figure and
# its other cells as the slice's own sign-off run measured them on the workload. The run's total
# is not used, because sign-off adds the SRAM figure to the 3.1 mW that the SRAM's Liberty
# already gives, so each SRAM counts there at about 6.1 mW.
set slice_limits signoff/$::env(TOP_SLICE).limits.toml
set file [open $slice_limits]
if {![regexp -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} [read $file] -> sram sram_mw]} {
  error "$slice_limits gives no macro_mw for the SRAM"
}
close $file

# The power table must be that of the recorded slice run, not of a later partial one.
set slice_run build/signoff/$::env(TOP_SLICE)
set file [open $slice_run/report.json]
if {![regexp {"power_mw": ([0-9.eE+-]+),} [read $file] -> run_mw]} {
  error "$slice_run/report.json gives no power_mw"
}
close $file
set figures [open $::env(TOP_IR_SLICE_FIGURES)]
set recorded_mw {}
foreach line [split [read $figures] "\n"] {
  if {[regexp "^$::env(TOP_SLICE),power_mw,(\[0-9.\]+)\$" $line -> value]} {
    lappend recorded_mw $value
  }
}
close $figures
if {[llength $recorded_mw] != 1} {
  error "$::env(TOP_IR_SLICE_FIGURES) holds [llength $recorded_mw] power_mw rows for $::env(TOP_SLICE), not one"
}
if {abs($run_mw - $recorded_mw) > 0.001 * $recorded_mw} {
  error "$slice_run is a run at $run_mw mW, not the recorded one at $recorded_mw mW"
}

# SRAMs and other cells in the run's power table
set file [open $slice_run/power/instances.tsv]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$slice_run/power/instances.tsv has the header \"$header\""
}
set srams 0
set logic_w 0.0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$slice_run/power/instances.tsv: cannot read \"[string range $line 0 60]\""
  }
  if {[lindex $fields 1] eq $sram} {
    incr srams
  } else {
    set logic_w [expr {$logic_w + [lindex $fields 5]}]
  }
}
close $file
if {$srams == 0} {
  error "$slice_run/power/instances.tsv lists no $sram"
}
set logic_mw [expr {1000.0 * $logic_w}]
set slice_mw [expr {$srams * $sram_mw + $logic_mw}]
puts [format "each slice: %d SRAMs at %g mW and %.2f mW of other cells, %.2f mW" $srams $sram_mw $logic_mw $slice_mw]

# The top's sign-off configuration gives each slice the same figure, and must follow the slice's run.
set top_config signoff/$::env(TOP_DESIGN).toml
set file [open $top_config]
if {![regexp -line "^macro_mw\\.$::env(TOP_SLICE)\\s*=\\s*(\[0-9.\]+)\\s*\$" [read $file] -> configured_mw]} {
  error "$top_config gives no macro_mw for $::env(TOP_SLICE)"
}
close $file
if {abs($configured_mw - $slice_mw) > 0.01 * $slice_mw} {
  error [format "%s counts each slice at %s mW, but the slice's run gives %.2f mW" $top_config $configured_mw $slice_mw]
}

# each slice's power, and the load that the bumps feed
set slices 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $::env(TOP_SLICE)} {
    set_pdnsim_inst_power -inst [$instance getName] -power [expr {$slice_mw / 1000.0}]
    incr slices
  }
}
if {$slices == 0} {
  error "no instance of $::env(TOP_SLICE) in $::env(TOP_IR_ODB)"
}
report_power
set own_mw [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
set total_mw [expr {$own_mw + $slices * $slice_mw}]

# the drop limit of the top, from its sign-off limits
set limits [open $::env(TOP_IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> limit]} {
  error "$::env(TOP_IR_LIMITS) gives no ir_drop_pct"
}
close $limits

# Bump feeds: every line of the bump file is a comment, the [power] table or one net's list of
# M9 points, and anything else stops the check.
set bumps [open $::env(TOP_BUMP_FILE)]
foreach line [split [read $bumps] "\n"] {
  if {[regexp {^# ([0-9]+) VDD and [0-9]+ VSS bumps} $line -> vdd_bumps]} {
    continue
  }
  if {$line eq "" || [string match "#*" $line] || $line eq {[power]}} {
    continue
  }
  if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} {
    error "$::env(TOP_BUMP_FILE): cannot read \"[string range $line 0 60]\""
  }
  set sources($net) {}
  foreach point [regexp -all -inline {\[[^][]*\]} $points] {
    if {![regexp {^\["M9", ([0-9.]+), ([0-9.]+)\]$} $point -> x y]} {
      error "$::env(TOP_BUMP_FILE): cannot read the $net point $point"
    }
    lappend sources($net) [list $x $y]
  }
}
close $bumps
if {![info exists vdd_bumps]} {
  error "$::env(TOP_BUMP_FILE) does not give its number of VDD bumps"
}

# drop of each net from its bump feeds, read at every instance's supply pin
set supply $::env(TOP_IR_SUPPLY)
set failed {}
set summary [open $reports/$name.rpt w]
set line [format "load: %.1f mW, the top's own cells %.1f mW and %d slices at %.2f mW, %.0f mA at %.2f V, %.2f mA for each of %d VDD bumps" \
  $total_mw $own_mw $slices $slice_mw [expr {$total_mw / $supply}] $supply [expr {$total_mw / $supply / $vdd_bumps}] $vdd_bumps]
puts $line
puts $summary $line
foreach {net voltage} [list VDD $supply VSS 0.0] {
  if {![info exists sources($net)] || ![llength $sources($net)]} {
    error "$::env(TOP_BUMP_FILE) gives no feed points for $net"
  }
  set vsrc $::env(TOP_BUILD)/${name}_$net.vsrc
  set file [open $vsrc w]
  foreach point $sources($net) {
    puts $file "[lindex $point 0],[lindex $point 1],$::env(TOP_IR_FEED_SIZE),$voltage"
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $reports/${name}_$net.csv

  set worst -1.0
  set pins 0
  set file [open $reports/${name}_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y level
    set drop [expr {abs($level - $voltage)}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set place "$instance ($x, $y)"
    }
  }
  close $file
  if {$pins == 0} {
    error "analyze_power_grid wrote no pin voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set line [format "%s: %d feed points, worst drop %.2f mV, %.3f%% of %.2f V (limit %s%%), at %s" \
    $net [llength $sources($net)] [expr {1000 * $worst}] $percent $supply $limit $place]
  puts $line
  puts $summary $line
  if {$percent > $limit} {
    lappend failed $net
  }
}
if {[llength $failed]} {
  set verdict "early drop above the top's $limit% on [join $failed { and }]"
} else {
  set verdict "early drop within the top's $limit% on VDD and VSS"
}
puts $summary $verdict
close $summary
if {[llength $failed]} {
  error $verdict
}
puts $verdict
