#!/usr/bin/env tclsh
package require json

lassign $argv slice_report top_report
if {$top_report eq ""} {
  puts stderr "usage: tclsh scripts/drop_split.tcl SLICE_REPORT.json TOP_REPORT.json"
  exit 2
}

proc drop_of {path} {
  if {![file exists $path]} {
    puts "drop_split: FAIL no report at $path"
    exit 1
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  set figures [dict get $report figures]
  if {![dict exists $figures ir_drop_pct]} {
    puts "drop_split: FAIL $path has no ir_drop_pct figure"
    exit 1
  }
  return [dict get $figures ir_drop_pct]
}

# DROP SPLIT
# A slice's rails hang below the top's straps, so the two drops add on the way to a slice cell.
# The specification shares the 3% as 1% inside a slice and 2% at the top.
set slice [drop_of $slice_report]
set top [drop_of $top_report]
set total [expr {$slice + $top}]
set failures 0
foreach {name value limit} [list slice $slice 1.0 top $top 2.0 total $total 3.0] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "drop_split: %s %s %.3f%% (at most %.1f%%)" $verdict $name $value $limit]
}
exit [expr {$failures ? 1 : 0}]
