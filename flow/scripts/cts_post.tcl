set block [ord::get_db_block]

# REGISTER LEAVES
# Walks the tree from a clock root through buffers and inverters only, so that no leaf lies
# behind a clock gate, and returns each net that clocks registers with an even count of
# inverters above it.
proc register_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc rise_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# SRAM CLOCK GATES
# A gate drives one SRAM clock pin of about 25 fF and stands at that pin. It is clocked from the
# nearest register leaf or a level above it, whichever brings the SRAM edge closest to the mean
# arrival at the registers.
set joined {}
set loaded_nets [dict create]
set ::gate_clock_pins {}
foreach entry $::detached_clock_gates {
  lappend ::gate_clock_pins [lindex $entry 0]
}

# Mean arrival at the clock pins that a net fed before the gates joined it.
proc sink_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $::gate_clock_pins} {
      set sum [expr {$sum + [rise_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# DRIVERS OF THE JOINED NETS
# The SRAMs stand together, so several gates often join one net above the leaves. Their load
# slowed a BUFx3 there by 0.1 ns at SS, and with it every register below it (the port register
# offer came 100 ps after the mean). After each join the net's driver takes the size that brings
# its other loads back to the arrival that the tree builder balanced. A shift under 10 ps is left
# to the tree's skew budget.
set ::restore_threshold 10.0
set ::buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
proc restore_driver {net target} {
  set driver [[net_driver $net] getInst]
  set original [[$driver getMaster] getName]
  if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_([A-Z]+)$} $original -> flavour]} {
    return
  }
  estimate_parasitics -placement
  set before [expr {[sink_arrival $net] - $target}]
  if {abs($before) < $::restore_threshold} {
    return
  }
  set best $original
  set best_gap $before
  foreach size $::buffer_sizes {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      continue
    }
    $driver swapMaster $master
    estimate_parasitics -placement
    set gap [expr {[sink_arrival $net] - $target}]
    if {abs($gap) < abs($best_gap)} {
      set best [$master getName]
      set best_gap $gap
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  if {$best ne $original} {
    utl::info FLW 924 [format "Clock tree: %s from %s to %s, its other loads %+.1f ps from their arrival before the gates (%+.1f)." \
      [$driver getName] $original $best $best_gap $before]
  }
}

foreach entry $::detached_clock_gates {
  lassign $entry clock_iterm root_name sram_iterm
  set gate [$clock_iterm getInst]
  set leaves {}
  set register_pins {}
  foreach net [register_leaves [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend leaves $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend register_pins $iterm
      }
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 922 "Clock tree: $root_name has no buffered register leaf for [$gate getName]."
  }
  set target 0.0
  foreach iterm $register_pins {
    set target [expr {$target + [rise_arrival $iterm]}]
  }
  set target [expr {$target / [llength $register_pins]}]

  lassign [$sram_iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    lassign [[net_driver $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Candidates: the leaf and every buffered level above it.
  set candidates [list $best]
  set net $best
  while {1} {
    set driver [[net_driver $net] getInst]
    set net [[$driver findITerm A] getNet]
    set upper [net_driver $net]
    if {$upper eq "NULL" || ![regexp {^(BUF|HB)} [[[$upper getInst] getMaster] getName]]} {
      break
    }
    lappend candidates $net
  }

  # The gate drives the pin at the x3 size.
  regexp {_([A-Z]+)$} [[$gate getMaster] getName] -> flavour
  $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$flavour]
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED

  set chosen ""
  set chosen_gap 1e18
  set gaps {}
  foreach net $candidates {
    $clock_iterm connect $net
    estimate_parasitics -placement
    set gap [expr {[rise_arrival $sram_iterm] - $target}]
    lappend gaps [format %+.1f $gap]
    if {abs($gap) < abs($chosen_gap)} {
      set chosen $net
      set chosen_gap $gap
    }
    $clock_iterm disconnect
  }
  if {![dict exists $loaded_nets [$chosen getName]]} {
    estimate_parasitics -placement
    dict set loaded_nets [$chosen getName] [sink_arrival $chosen]
  }
  $clock_iterm connect $chosen
  restore_driver $chosen [dict get $loaded_nets [$chosen getName]]
  lappend joined [format "%s %s: from %s, %+.1f against the mean register arrival (levels %s)" \
    [[$sram_iterm getInst] getName] [[$sram_iterm getMTerm] getName] [$chosen getName] $chosen_gap $gaps]
}
utl::info FLW 923 "Clock tree: [llength $joined] SRAM clock gates clocked from the register tree."
foreach line $joined {
  puts "  $line"
}

# SPLIT TRUNK NETS
# On the grade's top one BUFx16f of the tree drove 25 leaf buffers and, once joined, the ten SRAM
# gates, over 275 um of routed wire: 123 ps of slew at the far leaves, which came out of routing
# 30 to 60 ps after the rest of the tree, so that the staging FIFO's port registers stood 45.5 ps
# after their mean (r27, r28b) and the repair had balanced the grant paths on a tree that routing
# then changed. Where RSU_CLOCK_SPLIT_LOADS is set, a net of the tree that drives only buffers and
# clock gates, more of them than that, gets a second driver of the same master, on the same
# input: its loads are split at the median along the longer side of their spread, and the new
# driver stands at the centre of the half that it takes.
if {[info exists ::env(RSU_CLOCK_SPLIT_LOADS)]} {
  set split_limit $::env(RSU_CLOCK_SPLIT_LOADS)
  set split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|ICG)} $name]} {
        set trunk 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {!$trunk || [llength $loads] <= $split_limit} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The driver keeps the half on its own side.
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
    set own [expr {$axis == 1 ? $driver_x : $driver_y}]
    set moved [expr {abs($own - $low_mean) <= abs($own - $high_mean) ? $high : $low}]
    set source_inst [$driver getInst]
    set input [[$source_inst findITerm A] getNet]
    set name "clkbuf_split_${split_count}_[$net getName]"
    set copy [odb::dbInst_create $block [$source_inst getMaster] $name]
    set copy_net [odb::dbNet_create $block "clknet_split_${split_count}_[$net getName]"]
    $copy_net setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach load $moved {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    $copy setLocation [expr {int($sum_x / [llength $moved])}] [expr {int($sum_y / [llength $moved])}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 926 [format "Clock tree: %s drove %d buffers and gates; %s takes %d of them." \
      [$source_inst getName] [llength $loads] $name [llength $moved]]
    incr split_count
  }
  global_connect
  estimate_parasitics -placement
}

foreach entry $::detached_clock_gates {
  lassign $entry clock_iterm root_name sram_iterm
  utl::info FLW 925 [format "Clock tree: %s %s at %.1f ps." [[$sram_iterm getInst] getName] \
    [[$sram_iterm getMTerm] getName] [rise_arrival $sram_iterm]]
}
detailed_placement

# SCAN ENABLE TREE
# The scan stitch keeps its enable buffers from the placer's buffer removal. Their leaves drive
# too many SE pins for the slew limit, so they are freed here for repair_design to split.
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RSU_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
