# Timing summaries of the clock tree and routing stages

# Write setup and hold WNS and TNS of each corner, in ns, to reports/LABEL.txt and the log
proc report_corners {label} {
  global build corners
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s_%s_wns_ns %.3f" $check $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
      lappend lines [format "%s_%s_tns_ns %.3f" $check $corner \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
  set report [open $build/reports/$label.txt w]
  puts $report [join $lines \n]
  close $report
  puts "$label: [join $lines {  }]"
}

# Write the worst paths of both checks beside the summary
proc report_worst_paths {label} {
  global build
  report_checks -path_delay max -group_path_count 20 -format end > $build/reports/${label}_setup_endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end > $build/reports/${label}_hold_endpoints.txt
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $build/reports/${label}_setup_path.txt
  report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 > $build/reports/${label}_hold_path.txt
}

# Slew, capacitance and fanout limits broken, counted
proc report_electrical {label} {
  global build
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${label}_electrical.txt
  set count 0
  foreach line [split [exec cat $build/reports/${label}_electrical.txt] \n] {
    if {[regexp {\(VIOLATED\)} $line]} { incr count }
  }
  puts "$label electrical: $count limits broken"
}
