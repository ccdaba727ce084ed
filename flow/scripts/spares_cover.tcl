# SPARE REACH AFTER LEGALIZING
# Where the rows are full, the legalizer can move a whole group 10 um or more from its site, which
# leaves row points beyond RSU_SPARE_REACH. Each such point gets a group of the ordinary kind at
# the point itself, and the placement is legalized again.
source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(RSU_SPARE_REACH)

proc spare_centers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set centers {}
  dict for {group points} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  return $centers
}

proc uncovered_points {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centers [spare_centers]
  set missing {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
      set covered 0
      foreach center $centers {
        if {hypot($x - [lindex $center 0], $y - [lindex $center 1]) <= $limit} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend missing [list $x $y]
      }
    }
  }
  return $missing
}

# Group contents are those of the first ordinary group.
set cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_0_} [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> name
    dict incr cells $name
  }
}

set added 0
for {set round 0} {$round < 4} {incr round} {
  set missing [uncovered_points [expr {$reach - 1.0}]]
  if {![llength $missing]} {
    break
  }
  # One group covers every point within reach of it, so the points are taken greedily.
  set sites {}
  foreach point $missing {
    set near 0
    foreach site $sites {
      if {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]) <= $reach - 6.0} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites $point
    }
  }
  foreach site $sites {
    make_group "spare_c$added" $cells {*}$site
    incr added
  }
  global_connect
  detailed_placement
}
set left [llength [uncovered_points $reach]]
utl::info FLW 918 "Spares: $added groups added after legalizing, $left row points still beyond $reach um."

source [file join [file dirname [info script]] place_report.tcl]
