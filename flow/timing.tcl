# Slack and cell figures of the stages after placement

proc scene_slack {scene delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $delay path at the $scene corner"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc scene_tns {scene delay} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path_end slack] * 1e12}]
  }
  return $total
}

proc report_stage_timing {stage file} {
  set channel [open $file w]
  foreach {scene delay check} {slow max setup fast max setup slow min hold fast min hold} {
    set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $stage $check $scene \
      [scene_slack $scene $delay] [scene_tns $scene $delay]]
    puts $channel $line
    puts $line
  }
  close $channel
}
