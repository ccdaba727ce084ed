# HOLD ECO ON THE ROUTED TOP
# Flat timing across the hierarchy reads the port-to-register hold paths a few ps worse than the
# top alone, so the last misses are mended here on the routed database with ECO_HOLD_MARGIN, and
# only the new cells and the nets they touch are placed and routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
# The port budgets count from the register whose clock arrival is nearest the mean, which the
# constraints choose as they are read. With the extracted wires loaded first, that is the
# register that sign-off chooses.
set ::clock_tree_built 1
read_sdc $::env(RSU_SDC)
set_propagated_clock [all_clocks]
puts "eco_hold: before, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

# REPAIR
remove_fillers
global_route -start_incremental
set touched [dict create]

# HOLD BUFFER TRIM
# The flow's hold repair ran on estimated wires and put buffers on stems that the grant paths
# from sc_ready share, where the extracted wires show that hold needs fewer. A hold buffer
# through which the worst setup slack is under trim_setup is taken out, its loads joined to its
# input, where the worst hold slack through it less its own fast delay is still trim_hold; the
# most critical one first, and the slacks are read again after each.
set trim_setup 25.0
set trim_hold 15.0
set trimmed {}
while {1} {
  set best ""
  set best_setup 1e9
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set setup [get_property [get_pins $name/Y] slack_max]
    if {![string is double -strict $setup] || $setup >= $trim_setup} {
      continue
    }
    set hold [get_property [get_pins $name/Y] slack_min]
    set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    if {![string is double -strict $hold] || $hold - $delay < $trim_hold} {
      continue
    }
    if {$setup < $best_setup} {
      set best $inst
      set best_setup $setup
      set best_hold $hold
    }
  }
  if {$best eq ""} {
    break
  }
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm Y] getNet]
  puts [format "eco_hold: trim %s, setup %.1f ps, hold %.1f ps through it" [$best getName] $best_setup $best_hold]
  lappend trimmed [$best getName]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $best} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$best findITerm A] disconnect
  [$best findITerm Y] disconnect
  odb::dbInst_destroy $best
  dict unset touched [$output getName]
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
}
puts "eco_hold: [llength $trimmed] hold buffers trimmed, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
# ECO_HOLD_ARGS holds the layout tool's own options for this repair (see tools/), such as the
# one that keeps it to the ends under the margin rather than padding those that meet it.
set extra_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose {*}$extra_args

# Cells that were there keep their places, so that only the new ones are legalized.
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}

# Nets whose pins changed lose their wires and are routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [llength $added] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
