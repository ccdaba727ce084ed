set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(RSU_SPARE_REACH)
set share $::env(RSU_SPARE_SHARE)

source [file join [file dirname [info script]] spare_cells.tcl]

# GROUPS OF CELLS
# Every group starts with the first set, and the fill adds cells in the order of the second,
# one group after another, until the share of the routed cell area is reached.
set group_cells {
  SDFHx1 1
  NAND2x1 1
  NOR2x1 1
  INVx1 1
  XOR2x1 1
}
set fill_order {NAND2x1 NOR2x1 INVx1 AO22x1 SDFHx1 XOR2x1 BUFx2 INVx1}

# PLACEABLE POINTS
# Rows are sampled every 2 um. A group goes near the middle of the samples in each square of the
# grid, and any sample still out of reach gets a group of its own.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x $y]
  }
}
set core [$block getCoreArea]
set square [expr {$reach * sqrt(2.0) * 0.85}]
set columns [expr {int(ceil([$core dx] / double($dbu) / $square))}]
set rows [expr {int(ceil([$core dy] / double($dbu) / $square))}]
set step_x [expr {[$core dx] / double($dbu) / $columns}]
set step_y [expr {[$core dy] / double($dbu) / $rows}]
set bins [dict create]
foreach sample $samples {
  lassign $sample x y
  set column [expr {min($columns - 1, int(($x - [$core xMin] / double($dbu)) / $step_x))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin] / double($dbu)) / $step_y))}]
  dict lappend bins "$column,$row" $sample
}
set sites {}
dict for {key members} $bins {
  lassign [split $key ,] column row
  set middle_x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $step_x}]
  set middle_y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $step_y}]
  set best ""
  set best_distance 1e12
  foreach sample $members {
    set distance [expr {hypot([lindex $sample 0] - $middle_x, [lindex $sample 1] - $middle_y)}]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  lappend sites $best
}

# The legalizer can move a group by a few microns, so reach is judged with 3 um to spare.
proc uncovered {samples sites limit} {
  set missing {}
  foreach sample $samples {
    set covered 0
    foreach site $sites {
      if {hypot([lindex $sample 0] - [lindex $site 0], [lindex $sample 1] - [lindex $site 1]) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend missing $sample
    }
  }
  return $missing
}
set missing [uncovered $samples $sites [expr {$reach - 3.0}]]
while {[llength $missing]} {
  lappend sites [lindex $missing 0]
  set missing [uncovered $missing [lrange $sites end end] [expr {$reach - 3.0}]]
}

# AREA
set logic_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {![$inst_master isBlock] && [$inst_master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + [cell_area $inst_master]}]
  }
}

# REVISION B GROUPS
# Twice the cells of each change's patch as laid out in revision B (the hole's masks on sc_ready's
# gates and the buffers of long wires come only with the layout), beside the registers
# that the patch reads and drives: the output register and prefetch state for the scatter hole,
# the digit registers for the inverted key bit, and the register port and sequencer for
# CONTROL.SIGNED and its copy at segment start, with buffers for the long wires between the last
# two and for hold. The hole's logic joins the grant path, which has
# about 300 ps after sc_ready, and the inverted key bit joins the digit registers' inputs, whose
# select comes from the far sequencer; both groups are in the fastest flavour, as those paths'
# cells are.
set revision_b_groups {
  output {
    flavour SL
    cells {SDFHx1 12 INVx1 38 NOR2x1 26 NAND2x1 26 AO22x1 30 XOR2x1 4 BUFx2 6}
    registers {^u_stage_fifo\.(prefetch_count|prefetch_head|offer|sc_valid|beat_accepted|read_pending)\M}
  }
  digit {
    flavour SL
    cells {XOR2x1 16 NOR2x1 8 INVx1 4 SDFHx1 2 BUFx2 4}
    registers {^u_digit\.(digit|next)_reg\[\d\]\[7\]}
    split {link 20 each {XOR2x1 2} apart {BUFx2 1 INVx1 1}}
  }
  control {
    cells {SDFHx1 4 NAND2x1 24 NOR2x1 22 INVx1 18 AO22x1 4 XOR2x1 2 BUFx2 2}
    registers {^u_regport\.(control_hold|core_rdata\[0\])|^u_sequencer\.(state|finish_ready)\M}
    split {link 20 each {SDFHx1 1 NAND2x1 6 NOR2x1 5 INVx1 4 AO22x1 1} apart {BUFx2 1}}
  }
}

# A group with a split entry whose registers lie apart (release 1.7's placement spreads the next
# digit registers to the record bands north and south, 60 um from the others, and the register
# port's CONTROL registers stand 60 um from the sequencer's) has its cells at more
# than one site: the registers are joined into clusters where one lies within link um of another,
# each cluster gets the cells of each for every register it holds and, beside the first, those of
# apart, and the cluster with the most registers takes the rest. Each cluster has ties of its own. An XOR of the group
# then stands beside the register it feeds (from the group's centre, 60 um away, the signed-key
# change missed setup by 5 to 25 ps).
proc register_clusters {points link} {
  set clusters {}
  foreach point $points {
    set joined {}
    set kept {}
    foreach cluster $clusters {
      set near 0
      foreach member $cluster {
        if {hypot([lindex $member 0] - [lindex $point 0], [lindex $member 1] - [lindex $point 1]) <= $link} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$cluster
      } else {
        lappend kept $cluster
      }
    }
    lappend kept [list {*}$joined $point]
    set clusters $kept
  }
  # The largest cluster first.
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
}

proc cluster_centre {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $cluster {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

set large_sites {}
set split_sites [dict create]
if {[info exists ::env(RSU_PARTITION)]} {
  dict for {name group} $revision_b_groups {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set points {}
    foreach inst [$block getInsts] {
      # Names keep the escapes of the netlist.
      set name_plain [string map {\\ {}} [$inst getName]]
      if {![regexp [dict get $group registers] $name_plain] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set box [$inst getBBox]
      set point_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set point_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [list $point_x $point_y]
      set sum_x [expr {$sum_x + $point_x}]
      set sum_y [expr {$sum_y + $point_y}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 916 "Spares: no registers found for the $name group."
    }
    if {[dict exists $group split]} {
      set clusters [register_clusters $points [dict get $group split link]]
      dict set split_sites $name $clusters
      if {[llength $clusters] > 1} {
        # The group's site is the largest cluster's centre; the cells of the others move after.
        lassign [cluster_centre [lindex $clusters 0]] sum_x sum_y
        set sum_x [expr {$sum_x * $count}]
        set sum_y [expr {$sum_y * $count}]
        foreach cluster $clusters {
          lassign [cluster_centre $cluster] centre_x centre_y
          utl::info FLW 920 [format "Spares: group %s has %d of its registers at (%.1f, %.1f)." $name \
            [llength $cluster] $centre_x $centre_y]
        }
      }
    }
    # RSU_SPARE_B_OFFSET moves the group that far from the registers toward the core's centre,
    # so that it does not take the rows of the logic that it serves.
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set offset [expr {[info exists ::env(RSU_SPARE_B_OFFSET)] ? $::env(RSU_SPARE_B_OFFSET) : 0.0}]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if {$distance > $offset && $offset > 0} {
      set x [expr {$x + $offset * ($centre_x - $x) / $distance}]
      set y [expr {$y + $offset * ($centre_y - $y) / $distance}]
    }
    dict set large_sites $name [list $x $y]
    utl::info FLW 919 [format "Spares: group %s beside %d registers at (%.1f, %.1f)." $name $count \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# GROUPS
# RSU_SPARE_GROWTH is the routed cell area over the placed one, as measured on the last layout,
# so that the share holds for the routed block.
set target_area [expr {$share * $::env(RSU_SPARE_GROWTH) * $logic_area}]
set large_area 0.0
proc group_flavour {group} {
  if {[dict exists $group flavour]} {
    return [dict get $group flavour]
  }
  return ""
}
dict for {name site} $large_sites {
  set group [dict get $revision_b_groups $name]
  set large_area [expr {$large_area + [group_area [dict get $group cells] [group_flavour $group]]}]
}
set contents {}
foreach site $sites {
  lappend contents $group_cells
}
set spare_area [expr {$large_area + [llength $sites] * [group_area $group_cells]}]
set step 0
while {$spare_area < $target_area} {
  set name [lindex $fill_order [expr {($step / [llength $sites]) % [llength $fill_order]}]]
  set index [expr {$step % [llength $sites]}]
  set cells [lindex $contents $index]
  if {[dict exists $cells $name]} {
    dict incr cells $name
  } else {
    dict set cells $name 1
  }
  lset contents $index $cells
  set spare_area [expr {$spare_area + [cell_area [master $name]]}]
  incr step
}

set index 0
foreach site $sites {
  make_group "spare_$index" [lindex $contents $index] {*}$site
  incr index
}
dict for {name site} $large_sites {
  set group [dict get $revision_b_groups $name]
  set made [make_group "spare_$name" [dict get $group cells] {*}$site [group_flavour $group]]
  if {![dict exists $split_sites $name] || [llength [dict get $split_sites $name]] < 2} {
    continue
  }
  # Cells of a split group go to the other clusters by master, the last made of each first, so
  # that the first cluster keeps the ties and the rest.
  set free [dict create]
  foreach inst $made {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} short
    dict lappend free $short $inst
  }
  set clusters [dict get $split_sites $name]
  set cluster_index 0
  foreach cluster [lrange $clusters 1 end] {
    incr cluster_index
    lassign [cluster_centre $cluster] x y
    set moved [dict create]
    set moved_cells {}
    # Cells of each are needed for every register; those of apart only while the first cluster
    # keeps one of the master.
    foreach {kind entries} [list each [dict get $group split each] apart [dict get $group split apart]] {
      dict for {master count} $entries {
        if {$kind eq "each"} {
          set count [expr {$count * [llength $cluster]}]
        }
        for {set index 0} {$index < $count} {incr index} {
          set pool [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
          if {[llength $pool] <= 1} {
            if {$kind eq "each"} {
              utl::error FLW 921 "Spares: group $name has too few $master for its clusters."
            }
            break
          }
          set inst [lindex $pool end]
          dict set free $master [lrange $pool 0 end-1]
          $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
          dict incr moved $master
          lappend moved_cells $inst
        }
      }
    }
    # Ties of the cluster's own: on the first cluster's ties, 35 cells 85 um away gave 67 pins a
    # slew of 0.38 ns at FF.
    foreach kind {data clock} {
      set tie [odb::dbInst_create $block [master TIELOx1] "spare_${name}_tie_${kind}_$cluster_index"]
      set low($kind) [odb::dbNet_create $block "spare_${name}_low_${kind}_$cluster_index"]
      [$tie findITerm L] connect $low($kind)
      $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
    }
    foreach inst $moved_cells {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set kind [expr {[[$iterm getMTerm] getName] eq "CLK" ? "clock" : "data"}]
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        $iterm connect $low($kind)
      }
      $inst setDoNotTouch $kept
    }
    foreach kind {data clock} {
      $low($kind) setDoNotTouch 1
    }
    utl::info FLW 922 [format "Spares: group %s puts %s beside %d of its registers at (%.1f, %.1f)." $name $moved \
      [llength $cluster] $x $y]
  }
}
global_connect

utl::info FLW 917 [format "Spares: %d groups and %d revision B groups, %.1f um2 in all, %.2f%% of %.1f um2 of logic, %.2f%% after growth." \
  [llength $sites] [dict size $large_sites] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area \
  [expr {100 * $spare_area / $logic_area / $::env(RSU_SPARE_GROWTH)}]]
