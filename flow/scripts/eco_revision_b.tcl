# REVISION B ON THE ROUTED TOP
# Each change in ECO_CHANGES is sourced in order on revision A's final database. Only spare cells
# take logic, so no cell is added, moved or resized; the nets whose pins changed are routed again
# from M2 up, so M1 stays as it was.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING
# For the choices that the scripts judge by timing. Revision A's extracted wires are read ahead
# of the constraints, so that the port budgets count from the register that sign-off chooses.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(RSU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# Cells are known by their database handles, since a spare flop takes its register's name.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getMaster] [$inst getLocation]]
}

# CHANGES
set ::eco_touched [dict create]
set ::eco_record [dict create]
set ::eco_port_nets [dict create]
set ::eco_spares_used [dict create]
global_route -start_incremental
foreach change $::env(ECO_CHANGES) {
  source $::env(ECO_DIR)/$change.tcl
}

# RECORD
# One file for each change, a row for each spare taken: instance, master and the patch cell it
# stands for.
file mkdir $::env(ECO_RECORD_DIR)
foreach old [glob -nocomplain -directory $::env(ECO_RECORD_DIR) *.tsv] {
  file delete $old
}
set used 0
dict for {change rows} $::eco_record {
  set channel [open $::env(ECO_RECORD_DIR)/$change.tsv w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  incr used [llength $rows]
}

# FROZEN CELLS
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    utl::error ECO 30 "cell [$inst getName] was added"
  }
  lassign [dict get $before $inst] master location
  if {[$inst getMaster] ne $master || [$inst getLocation] ne $location} {
    utl::error ECO 31 "cell [$inst getName] was resized or moved"
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $before]} {
  utl::error ECO 32 "cells were removed"
}

# ROUTING
set channel [open $::env(ECO_RECORD_DIR)/nets_routed.txt w]
puts $channel [join [lsort [dict keys $::eco_touched]] \n]
close $channel
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_revision_b: $used spares used, [dict size $::eco_touched] nets routed again"

# HELD WIRES
# The router would move wires of other nets near the new ones, and so change M1 and its vias.
# Every other routed net within 10 um of a touched net is made special for the routing, which
# the routers pass over, with a copy of its shapes as special wiring, which they keep clear of;
# afterwards both are undone and the net keeps the wire it had.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
set windows {}
dict for {name net} $::eco_touched {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 <= $x1} {
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}

proc overlaps {box windows} {
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

# A net with a shape over a spare that the changes took, up to 1 um round it, is not held, so
# that the new connections can reach pins that had none.
set reach [expr {1 * $dbu}]
set cells {}
dict for {change rows} $::eco_record {
  foreach row $rows {
    set box [[$block findInst [lindex $row 0]] getBBox]
    lappend cells [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

proc touches {rect windows} {
  lassign $rect x0 y0 x1 y1
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      return 1
    }
  }
  return 0
}

set held {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $::eco_touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set bbox [$wire getBBox]
  if {$bbox eq "NULL" || ![overlaps $bbox $windows]} {
    continue
  }
  set rects {}
  set segments {}
  set vias {}
  set free 1
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        lappend rects [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend vias [list via $via $x $y 0]
    } else {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach rect $rects {
    if {[touches [lrange $rect 1 4] $cells]} {
      set free 0
      break
    }
  }
  if {!$free} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach rect $segments {
    lassign $rect layer x0 y0 x1 y1
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    incr shapes
  }
  foreach entry $vias {
    lassign $entry - via x y
    odb::dbSBox_create $special $via $x $y NONE
    incr shapes
  }
  $net setSpecial
  lappend held [list $net $special]
}
puts "eco_revision_b: [llength $held] nets held in place with $shapes shapes"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

foreach entry $held {
  lassign $entry net special
  odb::dbSWire_destroy $special
  $net clearSpecial
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
