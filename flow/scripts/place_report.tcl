# PLACED TIMING
# Setup at the slow corner, with wires estimated from the placement.
set report $::env(REPORTS_DIR)/3_place_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
  -digits 1 > $report
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
# GRANT PATH
# The crossbar's grant arrives 613 ps into the cycle and steers the output register.
if {[llength [get_ports -quiet sc_ready]]} {
  report_checks -path_delay max -corner slow -from [get_ports sc_ready] -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_grant.rpt
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_design_area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary [format "setup_wns_ns %.4f" [expr {min(0.0, $worst) / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {$total / 1000.0}]]
puts $summary [format "worst_slack_ns %.4f" [expr {$worst / 1000.0}]]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]

write_def $::env(RESULTS_DIR)/3_place.def
