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
set touched [dict create]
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
