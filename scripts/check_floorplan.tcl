source $::env(SCRIPTS_DIR)/load.tcl
set level $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
# Cells stand on legal sites only after detailed placement.
set legal [expr {![regexp {^3_[123]_} $stage]}]
set failures 0

proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the SDC must find something, unless it is written with -quiet.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
load_design $stage.odb 2_floorplan.sdc
set ::empty_queries {}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
judge constraints [expr {![llength $::empty_queries]}] \
  "[llength $::empty_queries] queries of [file tail $::env(SDC_FILE)] match nothing [lrange $::empty_queries 0 4]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# UNCONSTRAINED ENDPOINTS
# check_setup lists each finding under a warning. Only the clock pins of spare flops, which are tied
# low until a revision uses them, may be unclocked.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set faults {}
set heading ""
foreach line [split $findings \n] {
  set item [string trim $line]
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![string match *unclocked* $heading]} {
      lappend faults $heading
    }
  } elseif {[regexp {^\s} $line] && $item ne ""
            && !([string match *unclocked* $heading] && [string match spare_* $item])} {
    lappend faults $item
  }
}
judge setup [expr {![llength $faults]}] "check_setup: [llength $faults] findings [lrange $faults 0 4]"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins on no net [lrange $floating 0 4]"
set grid_stage [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net {*}$grid_stage} message]}]
  judge grid_$net $grid_ok "check_power_grid [expr {$grid_ok ? {clean} : $message}]"
}

# MACROS AND KEEP-OUTS
# Every macro is fixed inside the core, and no other macro, row or cell comes within its halo.
# SRAMs of one pair abut back to back, so macros of the same master may touch.
set halo [expr {int($::env(RSU_MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc grown {box amount} {
  return [list [expr {[$box xMin] - $amount}] [expr {[$box yMin] - $amount}] \
    [expr {[$box xMax] + $amount}] [expr {[$box yMax] + $amount}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [grown $box $halo] [grown [$other getBBox] 0]]
        && [[$inst getMaster] getName] ne [[$other getMaster] getName]} {
      lappend faults "[$other getName] within the keep-out of [$inst getName]"
    }
    if {$other ne $inst && [overlaps [grown $box 0] [grown [$other getBBox] 0]]} {
      lappend faults "[$other getName] overlaps [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [grown $box [expr {$halo - 1}]] [grown [$row getBBox] 0]]} {
      lappend faults "row [$row getName] within the keep-out of [$inst getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[overlaps [grown [$macro getBBox] [expr {$halo - 1}]] [grown [$inst getBBox] 0]]} {
      lappend faults "[$inst getName] within the keep-out of [$macro getName]"
    }
  }
}
judge macros [expr {![llength $faults]}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# UTILIZATION
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set blocked [expr {$blocked + [um [expr {[$box dx] + 2 * $halo}]] * [um [expr {[$box dy] + 2 * $halo}]]}]
  } else {
    set cell_area [expr {$cell_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {$cell_area / $free}]
set high [expr {$::env(PLACE_DENSITY) + 0.05}]
if {[info exists ::env(RSU_UTILIZATION)]} {
  set low $::env(RSU_UTILIZATION)
} else {
  set low 0.2
}
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 outside macros and keep-outs, allowed %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $free [expr {100 * $low}] [expr {100 * $high}]]

# MACRO ORIENTATION
# The pin edge of each SRAM (west in R0, east when mirrored) must face at least 5 um of core free of
# other macros. At the top, the south slice row is R0 and the north row MX.
set faults {}
set reach [expr {int(5 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[[$inst getMaster] getName] eq [expr {[info exists ::env(RSU_PARTITION)] ? $::env(RSU_PARTITION) : ""}]} {
    set south [expr {([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2}]
    set wanted [expr {$south ? "R0" : "MX"}]
    if {$orientation ne $wanted} {
      lappend faults "[$inst getName] is $orientation, not $wanted"
    }
    continue
  }
  switch $orientation {
    R0 - MX {set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
    MY - R180 {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
    default {
      lappend faults "[$inst getName] is $orientation"
      continue
    }
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} {
    lappend faults "pins of [$inst getName] face the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [grown [$other getBBox] 0]]} {
      lappend faults "pins of [$inst getName] face [$other getName]"
    }
  }
  # The SRAMs rise from the core edge by less than a row to put their pins on tracks.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {$level eq "rsu_slice" && [$box yMin] - [$core yMin] >= $row_height} {
    lappend faults "[$inst getName] is not on the south edge, away from the pins"
  }
}
judge orientation [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 4]"

# PIN SIDES
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {return left}
  if {[$box xMax] >= [$die xMax]} {return right}
  if {[$box yMin] <= [$die yMin]} {return bottom}
  if {[$box yMax] >= [$die yMax]} {return top}
  return inside
}
if {$level eq "rsu_slice"} {
  set rules {* top}
} else {
  set west_band [$die xMax]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $::env(RSU_PARTITION)} {
      set west_band [expr {min($west_band, [[$inst getBBox] xMin])}]
    }
  }
  set rules {rec_* left rd_* left sc_* right reg_* bottom scan_* top}
}
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern wanted} $rules {
    if {[string match $pattern $name]} {
      incr counted
      set found [side $bterm]
      if {$found ne $wanted} {
        lappend faults "$name on $found"
      } elseif {[string match reg_* $name] && [[$bterm getBBox] xMax] > $west_band} {
        lappend faults "$name east of the west band"
      }
      break
    }
  }
}
judge pins [expr {![llength $faults] && $counted}] "$counted pins by rule, [llength $faults] on the wrong side [lrange $faults 0 4]"

# ROUTING LAYERS
# The flow's top routing layer must be the one in the locked limits, and no signal pin may lie above it.
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> limit_layer
close $limits
set high_pins {}
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $limit_layer && ![llength $high_pins]}] \
  "flow $::env(MAX_ROUTING_LAYER), limit $limit_layer, [llength $high_pins] pins above it"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, inverters, SI pins and QN outputs to a
# scan_out port. Chains hold at most RSU_SCAN_MAX_LENGTH flops of one clock and do not end on a first
# synchronizer stage. Chains of a partition pass from its pins to the top's ports.
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}
proc clock_of {inst} {
  set root [driver_through_buffers [[$inst findITerm CLK] getNet]]
  return [expr {$root ne "NULL" && [$root getTypeName] eq "dbBTerm" ? [$root getName] : "none"}]
}
proc first_stage {inst} {
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  if {[$source getTypeName] eq "dbBTerm"} {
    return 1
  }
  set driver [$source getInst]
  return [expr {[[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL"
    && [clock_of $driver] ne [clock_of $inst]}]
}

set own $::env(RSU_SCAN_CHAINS)
set max_length $::env(RSU_SCAN_MAX_LENGTH)
set partitions {}
foreach inst $macros {
  if {[info exists ::env(RSU_PARTITION)] && [[$inst getMaster] getName] eq $::env(RSU_PARTITION)} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set chained [dict create]
set faults {}
set lengths {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr ports
  }
}
for {set chain 0} {$chain < $ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set loads [loads_through_buffers $net]
    set next ""
    foreach load $loads {
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[string match scan_out* [$load getName]]} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"
                || ([[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]])} {
        set next $load
      }
    }
    if {$end ne "" || $next eq ""} {
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      # Through a partition: the chain leaves on the matching scan_out pin.
      regexp {\[([0-9]+)\]} [[$next getMTerm] getName] -> pin
      lappend flops partition
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
      set partition_pass [list [$inst getName] $pin]
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$end'"
    continue
  }
  if {$chain < $own} {
    set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
    if {[llength $clocks] != 1} {
      lappend faults "chain $chain mixes clocks $clocks"
    }
    if {[llength $flops] > $max_length || ![llength $flops]} {
      lappend faults "chain $chain holds [llength $flops] flops"
    }
    if {[llength $flops] && [first_stage [lindex $flops end]]} {
      lappend faults "chain $chain ends on the first synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths "$chain:[lindex $clocks 0]:[llength $flops]"
  } else {
    set k [expr {($chain - $own) / $::env(RSU_PARTITION_CHAINS)}]
    set j [expr {($chain - $own) % $::env(RSU_PARTITION_CHAINS)}]
    set wanted [list [[dict get $partitions $k] getName] $j]
    if {$flops ne "partition" || $partition_pass ne $wanted} {
      lappend faults "port $chain does not pass through chain $j of partition $k"
    }
    lappend lengths "$chain:[lindex $wanted 0]"
  }
}
set expected $own
if {[dict size $partitions]} {
  incr expected [expr {[dict size $partitions] * $::env(RSU_PARTITION_CHAINS)}]
}
if {[llength $lengths] != $expected} {
  lappend faults "[llength $lengths] chains, not $expected"
}
set left_out 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && ![dict exists $chained [$inst getName]]} {
    incr left_out
  }
}
if {$left_out} {
  lappend faults "$left_out scan flops in no chain"
}
judge scan_chains [expr {![llength $faults]}] "$lengths; [llength $faults] faults [lrange $faults 0 4]"

# SCAN ENABLE TREE
set direct 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
judge scan_enable [expr {$direct <= 32}] "$direct scan flops on the scan_en port net itself"

# SPARE CELLS
# About RSU_SPARE_SHARE of the logic area, and every row point within RSU_SPARE_REACH of the middle
# of a group. At the top, the revision B groups hold at least twice the flops, XOR gates, AO22 and cells
# of the patch that each serves (the specification's table of spare groups).
set revision_b_minimum {
  output {flops 12 xors 4 ao22s 28 cells 112}
  digit {flops 0 xors 16 ao22s 0 cells 32}
  control {flops 4 xors 0 ao22s 4 cells 74}
}
set groups [dict create]
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_([a-z0-9]+)_(.*)$} [$inst getName] -> group kind]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [list [$inst getBBox] [$master getName]]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set centers {}
set faults {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  set xors 0
  set ao22s 0
  foreach member $members {
    lassign $member box master
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr flops [string match SDF* $master]
    incr xors [string match XOR* $master]
    incr ao22s [string match AO22* $master]
  }
  lappend centers [list [um [expr {$sum_x / [llength $members]}]] [um [expr {$sum_y / [llength $members]}]]]
  if {[dict exists $revision_b_minimum $group]} {
    set cells [expr {[llength $members] - 2}]
    set minimum [dict get $revision_b_minimum $group]
    if {$flops < [dict get $minimum flops] || $xors < [dict get $minimum xors] || $ao22s < [dict get $minimum ao22s] ||
        $cells < [dict get $minimum cells]} {
      lappend faults "group $group holds $flops scan flops, $xors XOR gates, $ao22s AO22 and $cells cells"
    }
  }
}
if {$level ne "rsu_slice"} {
  foreach group [dict keys $revision_b_minimum] {
    if {![dict exists $groups $group]} {
      lappend faults "no $group group"
    }
  }
}
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 2.0}]} {
    set nearest 1e9
    foreach center $centers {
      set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
# Every spare flop's clock pin is tied low, so that none floats in revision A.
foreach inst [$block getInsts] {
  if {![regexp {^spare_} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tied 0
  if {$clock_net ne "NULL"} {
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    lappend faults "[$inst getName] has no tied clock"
  }
}
set share [expr {$logic_area > 0 ? $spare_area / $logic_area : 0}]
if {$farthest > $::env(RSU_SPARE_REACH)} {
  lappend faults [format "a row point lies %.1f um from the nearest group" $farthest]
}
if {$share < 0.75 * $::env(RSU_SPARE_SHARE) || $share > 1.5 * $::env(RSU_SPARE_SHARE)} {
  lappend faults [format "spares are %.2f%% of the logic" [expr {100 * $share}]]
}
judge spares [expr {![llength $faults]}] [format "%d groups, %.1f um2 (%.2f%%), farthest row point %.1f um; %d faults %s" \
  [dict size $groups] $spare_area [expr {100 * $share}] $farthest [llength $faults] [lrange $faults 0 4]]

if {$failures} {
  puts "check_floorplan: $failures checks failed on $level $stage"
  exit 1
}
puts "check_floorplan: all checks passed on $level $stage"
