# EXTRACTED TIMING BY CORNER
# The flow reads the SPEF once. Each corner reads it again, or the fast corner keeps estimates.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set summary [open $::env(REPORTS_DIR)/6_summary.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side path_delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $path_delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path_delay]]
    puts $summary [format "%s_%s_wns_ns %.4f" $side $corner [expr {min(0.0, $worst) / 1000.0}]]
    puts $summary [format "%s_%s_tns_ns %.3f" $side $corner [expr {$total / 1000.0}]]
    puts $summary [format "%s_%s_worst_ns %.4f" $side $corner [expr {$worst / 1000.0}]]
  }
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_summary.txt]

set report $::env(REPORTS_DIR)/6_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
