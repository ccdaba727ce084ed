set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failures {}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
  return $default
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE func]
set parasitics [setting FLAT_PARASITICS]
set inputs [list [setting FLAT_TOP_NETLIST] [setting FLAT_SLICE_NETLIST] [setting FLAT_SDC] {*}[setting FLAT_LIBS]]
if {$parasitics ne "none"} {
  lappend inputs [setting FLAT_TOP_SPEF] [setting FLAT_SLICE_SPEF]
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "flat_timing: missing input $path"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
# The kit's Liberty puts timing groups on some output pins, which only earns a warning for each.
suppress_msg 1212
# The slice enters as its own netlist, not as its timing view, so paths inside it are timed.
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
read_verilog [setting FLAT_SLICE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design rsu_top
set copies [llength [get_cells $slices]]
if {$copies != 4} {
  puts "flat_timing: $copies of the four slice instances linked"
  exit 1
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, corner $corner, mode $mode"

# PARASITICS
# Every copy of the slice gets the same slice SPEF under its own instance path.
switch $parasitics {
  extracted - estimated {
    read_spef [setting FLAT_TOP_SPEF]
    foreach slice $slices {
      read_spef -path $slice [setting FLAT_SLICE_SPEF]
    }
    puts "flat_timing: parasitics $parasitics, top [setting FLAT_TOP_SPEF], slices [setting FLAT_SLICE_SPEF]"
    report_parasitic_annotation
  }
  none {
    puts "flat_timing: parasitics none, wires unannotated"
  }
  default {
    puts "flat_timing: FLAT_PARASITICS must be extracted, estimated or none"
    exit 1
  }
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
if {[setting FLAT_CLOCK_TREE 0]} {
  set ::clock_tree_built 1
  puts "flat_timing: clocks propagated"
} else {
  puts "flat_timing: clocks ideal, no tree yet"
}
read_sdc [setting FLAT_SDC]

# CLOCK LATENCY AND SKEW
# Latency at every register and SRAM clock pin of clk, taken apart by level, and the skew within
# each group and across the hierarchy.
if {[setting FLAT_CLOCK_TREE 0] && $mode eq "func"} {
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      lappend failures "no clock arrival at [get_full_name $pin]"
      continue
    }
    set name [get_full_name $pin]
    set level [expr {[regexp {^u_slice[0-3]/} $name] ? "slices" : "top"}]
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "flop"}]
    dict lappend groups "$level $kind" [list $early $late]
    if {$kind eq "flop"} {
      dict lappend groups "all flop" [list $early $late]
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set earliest 1e9
    set latest -1e9
    set sum 0.0
    set arrivals [dict get $groups $group]
    foreach arrival $arrivals {
      lassign $arrival early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    puts [format "flat_timing: %s clock %-11s %5d pins, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $corner $group [llength $arrivals] $earliest $latest [expr {$sum / [llength $arrivals]}] [expr {$latest - $earliest}]]
  }
}

# WORST SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: %s %s setup worst %.1f ps, total %.1f ps" $corner $mode $setup $setup_tns]
puts [format "flat_timing: %s %s hold worst %.1f ps, total %.1f ps" $corner $mode $hold $hold_tns]
if {$setup < 0} {
  lappend failures "setup"
}
if {$hold < 0} {
  lappend failures "hold"
}
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# PATHS ACROSS THE SLICE BOUNDARY
# Into the slices from top-level flops, and from slice flops out to the top. The clock and scan
# enable pins are left out because they carry no data between the levels.
set into_slices {}
foreach pin [get_pins -filter "direction == input" [lmap slice $slices {string cat $slice /*}]] {
  if {![regexp {/(clk|scan_en)$} [get_full_name $pin]]} {
    lappend into_slices $pin
  }
}
set out_of_slices [get_pins -filter "direction == output" [lmap slice $slices {string cat $slice /*}]]
foreach direction {into out_of} {
  set pins [set ${direction}_slices]
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
    if {$worst eq ""} {
      puts "flat_timing: no $delay path [string map {_ " "} $direction] the slices"
      lappend failures "$direction $delay unconstrained"
      continue
    }
    puts [format "flat_timing: %s %s %s the slices worst %.1f ps, %s to %s" $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [string map {_ " "} $direction] \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    report_checks -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1
  }
}

if {[llength $failures]} {
  puts "flat_timing: FAIL $corner $mode: [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS $corner $mode"
