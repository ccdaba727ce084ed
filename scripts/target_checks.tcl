proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "target_checks: $name is not set"
    exit 1
  }
  return $::env($name)
}
foreach path [concat [setting TARGET_DEF] [setting TARGET_LEFS]] {
  if {![file readable $path]} {
    puts "target_checks: missing input $path"
    exit 1
  }
}

foreach lef [setting TARGET_LEFS] {
  read_lef $lef
}
read_def [setting TARGET_DEF]
set block [ord::get_db_block]
set level [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
puts "target_checks: $level from [setting TARGET_DEF]"

proc judge {name ok detail} {
  global failures level
  puts "target_checks: [expr {$ok ? {PASS} : {FAIL}}] $level $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc um2 {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# CELLS
# Fillers and decaps are physical only and count neither as cells nor as used area.
set cells 0
set slvt 0
set cell_area 0.0
set spare_area 0.0
set outside {}
set groups [dict create]
set spares_used 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match rsu_slice* $name]} {
      lappend partitions $inst
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  incr slvt [string match *_SL $name]
  set area [um2 $master]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  # A spare counts for coverage while every input is still on its group's tie nets, so a layout
  # after an ECO is judged on the spares that are left.
  if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_${group}_low_*" [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    } else {
      incr spares_used
    }
  }
}

# UTILIZATION
# Cell area over the area of the rows, which already leave out the macros and their keep-outs.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
lassign [setting TARGET_UTILIZATION] low high
if {$level eq "rsu_slice"} {
  judge utilization [expr {$utilization >= $low && $utilization <= $high && ![llength $outside]}] \
    [format "%.1f%% of %.1f um2 of rows inside the %.2f x %.2f um outline (%.0f%% to %.0f%%), %d cells outside it %s" \
      [expr {100 * $utilization}] $row_area [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
      [expr {100 * $low}] [expr {100 * $high}] [llength $outside] [lrange $outside 0 2]]
} else {
  judge outline [expr {![llength $outside]}] \
    [format "%.1f%% of %.1f um2 of rows outside the slices, %d cells outside the die %s" \
      [expr {100 * $utilization}] $row_area [llength $outside] [lrange $outside 0 2]]
}

# CHANNELS
# The four slices stand in two rows of two. Each gap is measured between facing outline edges.
if {$level ne "rsu_slice"} {
  set faults {}
  set widths {}
  if {[llength $partitions] != 4} {
    lappend faults "[llength $partitions] slices, not 4"
  } else {
    set by_y [lsort -real -index 1 [lmap inst $partitions {
      list $inst [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }]]
    set south [lsort -real -index 2 [lrange $by_y 0 1]]
    set north [lsort -real -index 2 [lrange $by_y 2 3]]
    set channel_max [setting TARGET_CHANNEL_MAX]
    foreach pair [list [list [lindex $south 0 0] [lindex $north 0 0] row] \
                    [list [lindex $south 1 0] [lindex $north 1 0] row] \
                    [list [lindex $south 0 0] [lindex $south 1 0] column] \
                    [list [lindex $north 0 0] [lindex $north 1 0] column]] {
      lassign $pair first second kind
      set a [$first getBBox]
      set b [$second getBBox]
      if {$kind eq "row"} {
        set width [expr {([$b yMin] - [$a yMax]) / $dbu}]
        set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      } else {
        set width [expr {([$b xMin] - [$a xMax]) / $dbu}]
        set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      }
      lappend widths [format "%s-%s %.2f" [$first getName] [$second getName] $width]
      if {$width < 0 || $width > $channel_max} {
        lappend faults [format "%s to %s is %.2f um" [$first getName] [$second getName] $width]
      }
      if {$overlap <= 0} {
        lappend faults "[$first getName] and [$second getName] do not face each other"
      }
    }
  }
  judge channels [expr {![llength $faults]}] \
    "[join $widths {, }] um, at most [setting TARGET_CHANNEL_MAX] um; [llength $faults] faults [lrange $faults 0 3]"
}

# SLVT SHARE
# The limit holds at each level and for the whole unit, which counts every slice copy.
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
set slvt_max [setting TARGET_SLVT_MAX]
set ok [expr {$share <= $slvt_max}]
set detail [format "%d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_max}]]
if {[info exists ::env(TARGET_PARTITION_COUNTS)] && $::env(TARGET_PARTITION_COUNTS) ne ""} {
  set inner_cells -1
  set inner_slvt -1
  if {[file readable $::env(TARGET_PARTITION_COUNTS)]} {
    set channel [open $::env(TARGET_PARTITION_COUNTS)]
    regexp {cells ([0-9]+) slvt ([0-9]+)} [read $channel] -> inner_cells inner_slvt
    close $channel
  }
  if {$inner_cells < 0} {
    set ok 0
    append detail "; no slice counts in $::env(TARGET_PARTITION_COUNTS)"
  } else {
    set copies [llength $partitions]
    set unit_cells [expr {$cells + $copies * $inner_cells}]
    set unit_slvt [expr {$slvt + $copies * $inner_slvt}]
    set unit_share [expr {double($unit_slvt) / $unit_cells}]
    set ok [expr {$ok && $unit_share <= $slvt_max}]
    append detail [format "; unit with %d slices %d of %d (%.1f%%)" $copies $unit_slvt $unit_cells \
      [expr {100 * $unit_share}]]
  }
}
judge slvt $ok $detail

# SPARE AREA
set spare_share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
set wanted [setting TARGET_SPARE_SHARE]
set tolerance [setting TARGET_SPARE_TOLERANCE]
judge spare_area [expr {abs($spare_share - $wanted) <= $tolerance * $wanted}] \
  [format "%.1f of %.1f um2 (%.2f%%), wanted %.1f%% within %.0f%% of it, %d groups" $spare_area $cell_area \
    [expr {100 * $spare_share}] [expr {100 * $wanted}] [expr {100 * $tolerance}] [dict size $groups]]

# SPARE COVERAGE
# A group serves an ECO only with a scan flop and a gate in it. Its reach is measured from the
# nearest edge of its bounding box to points every micron along the middle of each row and at the
# row ends.
set boxes {}
set faults {}
dict for {group members} $groups {
  set flops 0
  set xors 0
  set ao22s 0
  set gates 0
  set box {1e18 1e18 -1e18 -1e18}
  foreach member $members {
    lassign $member x0 y0 x1 y1 master
    if {[string match SDF* $master]} {
      incr flops
    } elseif {[regexp {^(XOR|XNOR)} $master]} {
      incr xors
      incr gates
    } elseif {![string match TIE* $master]} {
      incr ao22s [string match AO22* $master]
      incr gates
    }
    set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
      [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
  }
  if {$flops && $gates} {
    lappend boxes [lmap value $box {expr {$value / $dbu}}]
  } else {
    lappend faults "group $group has $flops flops and $gates gates"
  }
  dict set contents $group [list $flops $xors $ao22s]
}
# Each entry of TARGET_LARGE_GROUPS reads name,flops,xors,ao22s: the least that a revision B group
# holds before its ECO. A layout after the ECO sets none.
if {$level ne "rsu_slice" && [info exists ::env(TARGET_LARGE_GROUPS)]} {
  foreach entry $::env(TARGET_LARGE_GROUPS) {
    lassign [split $entry ,] group large_flops large_xors large_ao22s
    if {![dict exists $contents $group]} {
      lappend faults "no group $group"
      continue
    }
    lassign [dict get $contents $group] flops xors ao22s
    if {$flops < $large_flops || $xors < $large_xors || $ao22s < $large_ao22s} {
      lappend faults "group $group has $flops scan flops, $xors XOR gates and $ao22s AO22"
    }
  }
}
set reach [setting TARGET_SPARE_REACH]
set farthest 0.0
set farthest_point {}
set points 0
set uncovered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x_low [expr {[$box xMin] / $dbu}]
  set x_high [expr {[$box xMax] / $dbu}]
  set xs {}
  for {set x $x_low} {$x < $x_high} {set x [expr {$x + 1.0}]} {
    lappend xs $x
  }
  lappend xs $x_high
  foreach x $xs {
    incr points
    set nearest 1e18
    foreach group_box $boxes {
      lassign $group_box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $reach} {
      incr uncovered
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [format "(%.1f, %.1f)" $x $y]
    }
  }
}
if {$uncovered} {
  lappend faults [format "%d of %d points beyond %.0f um, the farthest %.1f um at %s" \
    $uncovered $points $reach $farthest $farthest_point]
}
judge spare_reach [expr {![llength $faults] && $points}] \
  [format "%d complete groups, %d spares in use, %d row points, the farthest %.1f um from a group at %s, at most %.0f um; %d faults %s" \
    [llength $boxes] $spares_used $points $farthest $farthest_point $reach [llength $faults] [lrange $faults 0 3]]

# RESULT
if {[info exists ::env(TARGET_RESULT)] && $::env(TARGET_RESULT) ne ""} {
  set channel [open $::env(TARGET_RESULT) w]
  puts $channel "level $level cells $cells slvt $slvt failures $failures"
  close $channel
}
if {$failures} {
  puts "target_checks: FAIL $failures checks on $level"
  exit 1
}
puts "target_checks: PASS $level"
