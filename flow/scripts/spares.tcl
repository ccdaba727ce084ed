set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(RSU_SPARE_REACH)
set share $::env(RSU_SPARE_SHARE)

source [file join [file dirname [info script]] spare_cells.tcl]

# GROUPS OF CELLS
set group_cells {
  SDFHx1 2
  NAND2x1 1
  NOR2x1 1
  INVx1 2
  XOR2x1 1
  AO22x1 1
}
set large_cells {
  SDFHx1 6
  NAND2x1 3
  NOR2x1 3
  INVx1 2
  XOR2x1 4
  AO22x1 2
}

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

# LARGE GROUPS
# Revision B needs room for its logic beside the digit extraction and beside the output register.
# Each is found by what it drives: the broadcast registers feed the partitions' bc_digit pins, and
# the output register feeds the sc_ ports.
set large_sites {}
if {[info exists ::env(RSU_PARTITION)]} {
  proc register_center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set inst ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set inst [$driver getInst]
        }
      }
      # Buffers and inverters can stand between the register and the pin.
      while {$inst ne "" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        set inst ""
        foreach driver [$input getITerms] {
          if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
          }
        }
      }
      if {$inst eq "" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      return {}
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }

  set digit_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(RSU_PARTITION)} {
      foreach iterm [$inst getITerms] {
        if {[string match bc_digit* [[$iterm getMTerm] getName]]} {
          lappend digit_pins $iterm
        }
      }
    }
  }
  set scatter_pins {}
  foreach bterm [$block getBTerms] {
    if {[string match sc_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend scatter_pins $iterm
      }
    }
  }
  foreach {name pins} [list digit $digit_pins output $scatter_pins] {
    set site [register_center $pins]
    if {![llength $site]} {
      utl::error FLW 916 "Spares: no registers found for the $name group."
    }
    lappend large_sites $name $site
  }
}

# GROUPS
set large_area [expr {[dict size $large_sites] * [group_area $large_cells]}]
set base_area [group_area $group_cells]
set copies [expr {max(1, int(round(($share * $logic_area - $large_area) / ([llength $sites] * $base_area))))}]
set cells {}
foreach {name count} $group_cells {
  lappend cells $name [expr {$count * $copies}]
}
set index 0
set spare_area 0.0
foreach site $sites {
  make_group "spare_$index" $cells {*}$site
  set spare_area [expr {$spare_area + [group_area $cells]}]
  incr index
}
dict for {name site} $large_sites {
  make_group "spare_$name" $large_cells {*}$site
  set spare_area [expr {$spare_area + [group_area $large_cells]}]
}
global_connect

utl::info FLW 917 [format "Spares: %d groups of %.2f um2 and %d large groups, %.1f um2 in all, %.2f%% of %.1f um2 of logic." \
  [llength $sites] [group_area $cells] [dict size $large_sites] $spare_area \
  [expr {100 * $spare_area / $logic_area}] $logic_area]
