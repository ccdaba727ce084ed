# REVISION B ON THE ROUTED TOP
# Each change in ECO_CHANGES is sourced in order on revision A's final database. Only spare cells
# take logic, so no cell is added, moved or resized; the nets whose pins changed are routed again
# from M2 up, so M1 stays as it was.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] landing_pins.tcl]
source [file join [file dirname [info script]] mend_markers.tcl]
source [file join [file dirname [info script]] wire_runs.tcl]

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

# PINS BEFORE
# The net of every signal pin in revision A, so that each pin that the changes move can keep the
# VIA12 that it had on its old net.
set pins_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins_before $iterm $net
    dict lappend nets_before $net $iterm
  }
}

# CHANGES
set ::eco_touched [dict create]
set ::landing_count 0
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
# Every net whose pins changed is routed again from M2 up. Each of its pins keeps the VIA12 that
# it had in revision A, on whatever net that was, with the M2 landing round it: for the routing,
# the pin leaves its net and the landing stands in for it as a pin of the net on M2, so that the
# router joins the landings and lays no cut of its own. Afterwards the pins join their nets
# again, and each net's wire gets the kept cut, its landing and the short M2 piece from the cut to
# the point where the router reached the landing.
set channel [open $::env(ECO_RECORD_DIR)/nets_routed.txt w]
puts $channel [join [lsort [dict keys $::eco_touched]] \n]
close $channel

set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]
set dbu [$block getDbUnitsPerMicron]
set m2_width [$m2 getWidth]
set m2_space [$m2 getSpacing]
# A landing cut back keeps M2's minimum length round its cut.
set min_length [expr {int(ceil([$m2 getArea] / double($m2_width)))}]
# M2 ends that face each other on one track keep this apart (the end-to-end rule).
set end_to_end 31

# WINDOWS
# Every other routed net within 10 um of a touched net is held for the routing: made special,
# with a copy of its shapes as special wiring, which the router keeps clear of; afterwards both
# are undone and the net keeps the wire it had.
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

# A net with a shape over a spare that the changes took, up to 0.1 um round it, is not held but
# routed again with the touched nets, its pins on their landings too, so that the new connections
# have room to reach the spares' landings. Clock nets are held all the same. (With 1 um, 867 nets
# were routed again at the 1.06 GHz top, and the router left a corner-spacing fault on M5
# between two of them.)
set reach [expr {$dbu / 10}]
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

# The shapes of a routed wire: rectangles {layer x0 y0 x1 y1} with each via's boxes, the wires and
# patches alone, and the vias {via x y}.
proc wire_shapes {wire} {
  set rects {}
  set segments {}
  set vias {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        lappend rects [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend vias [list $via $x $y]
    } else {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [list $rects $segments $vias]
}

# The same for a net's special wiring.
proc swire_shapes {net} {
  set rects {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set via_box [$via getBBox]
        set x [expr {[$box xMin] - [$via_box xMin]}]
        set y [expr {[$box yMin] - [$via_box yMin]}]
        foreach part [$via getBoxes] {
          lappend rects [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
        lappend vias [list $via $x $y]
      } else {
        lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $rects $vias]
}

# Held nets' M2, filed in bins of 1 um along the track, for the landings that are cut back.
set held_m2 [dict create]
proc file_m2 {net rect} {
  lassign $rect x0 y0 x1 y1
  for {set bin [expr {$x0 / 1000}]} {$bin <= $x1 / 1000} {incr bin} {
    dict lappend ::held_m2 "$bin,[expr {($y0 + $y1) / 2 / (2 * $::m2_width)}]" [list $net $rect]
  }
}

set held {}
set freed {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $::eco_touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set bbox [$wire getBBox]
  if {$bbox eq "NULL" || ![overlaps $bbox $windows]} {
    continue
  }
  lassign [wire_shapes $wire] rects segments vias
  # Clock nets are always held: routed again, their non-default rule could not be kept beside
  # the cells' pins.
  set near_spare 0
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    foreach rect $rects {
      if {[touches [lrange $rect 1 4] $cells]} {
        set near_spare 1
        break
      }
    }
  }
  if {$near_spare} {
    lappend freed $net
    continue
  }
  foreach rect $rects {
    if {[lindex $rect 0] eq $m2} {
      file_m2 $net [lrange $rect 1 4]
    }
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach rect $segments {
    lassign $rect layer x0 y0 x1 y1
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    incr shapes
  }
  foreach entry $vias {
    lassign $entry via x y
    odb::dbSBox_create $special $via $x $y NONE
    incr shapes
  }
  $net setSpecial
  lappend held [list $net $special]
}
puts "eco_revision_b: [llength $held] nets held in place with $shapes shapes, [llength $freed] nets near the spares routed again"

# The nets to route: the touched ones and those freed near the spares.
set routed [dict create]
dict for {name net} $::eco_touched {
  dict set routed $name $net
}
foreach net $freed {
  dict set routed [$net getName] $net
}

# CUTS
proc pin_holds {iterm x y} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $::m1} {
        continue
      }
      lassign [landing_placed_rect [$iterm getInst] $box] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
  }
  return 0
}

# The landing of a cut at {x y}: the old net's M2 on the cut's track that joins the cut's own
# enclosure, as one interval with the old metal's own ends, so that no new line end comes near
# another net's metal; with short, cut back to the least length that M2's minimum area allows
# round the cut, but never beyond the old metal.
proc landing {rects x y {short 0}} {
  set half [expr {$::m2_width / 2}]
  set spans {}
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$layer ne $::m2 || $y0 > $y - $half || $y1 < $y + $half} {
      continue
    }
    lappend spans [list $x0 $x1]
  }
  set spans [lsort -integer -index 0 $spans]
  set lo $x
  set hi $x
  set grown 1
  while {$grown} {
    set grown 0
    foreach span $spans {
      lassign $span a b
      if {$a <= $hi && $b >= $lo && ($a < $lo || $b > $hi)} {
        set lo [expr {min($lo, $a)}]
        set hi [expr {max($hi, $b)}]
        set grown 1
      }
    }
  }
  if {!$short} {
    return [list $lo [expr {$y - $half}] $hi [expr {$y + $half}]]
  }
  set reach [expr {($::min_length + 1) / 2}]
  set clipped_lo [expr {max($lo, $x - $reach)}]
  set clipped_hi [expr {min($hi, $x + $reach)}]
  # Too short where the old metal ends near the cut: the length is made up on the other side.
  if {$clipped_hi - $clipped_lo < $::min_length} {
    set clipped_lo [expr {max($lo, min($clipped_lo, $clipped_hi - $::min_length))}]
    set clipped_hi [expr {min($hi, max($clipped_hi, $clipped_lo + $::min_length))}]
  }
  return [list $clipped_lo [expr {$y - $half}] $clipped_hi [expr {$y + $half}]]
}

# The cuts of revision A on every pin of the routed nets, found on the wires of the nets that those
# pins were on: {x y landing} for each pin.
set cuts [dict create]
set scanned [dict create]
set sources {}
dict for {name net} $routed {
  lappend sources $net
  foreach iterm [$net getITerms] {
    if {[dict exists $pins_before $iterm]} {
      lappend sources [dict get $pins_before $iterm]
    }
  }
}
set unplaced_cuts 0
foreach source $sources {
  if {[dict exists $scanned $source]} {
    continue
  }
  dict set scanned $source 1
  if {[$source isSpecial]} {
    lassign [swire_shapes $source] rects vias
  } elseif {[$source getWire] ne "NULL"} {
    lassign [wire_shapes [$source getWire]] rects segments vias
  } else {
    continue
  }
  set pins [expr {[dict exists $nets_before $source] ? [dict get $nets_before $source] : {}}]
  foreach entry $vias {
    lassign $entry via x y
    if {$via ne $via12} {
      continue
    }
    set owner ""
    foreach iterm $pins {
      if {[pin_holds $iterm $x $y]} {
        set owner $iterm
        break
      }
    }
    if {$owner eq ""} {
      incr unplaced_cuts
      continue
    }
    dict lappend cuts $owner [list $x $y [landing $rects $x $y] $source [landing $rects $x $y 1]]
  }
}
puts "eco_revision_b: [dict size $cuts] pins with a cut in revision A found on [dict size $scanned] nets, $unplaced_cuts cuts on no pin"

# Landings are revision A's own metal, so two of them from different old nets keep the spacing
# that revision A had. Two from one old net that now belong to different nets may not: where they
# would come within M2's spacing, on one track (closer than the end-to-end rule) or on
# neighbouring ones, the pin that changed net loses its kept cut and the router reaches it as it
# would any pin.
proc clash {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {abs($ay0 - $by0) < $::m2_width} {
    return [expr {$ax0 < $bx1 + $::end_to_end && $bx0 < $ax1 + $::end_to_end}]
  }
  if {abs($ay0 - $by0) < 2 * $::m2_width + $::m2_space} {
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 ? 0 : ($ax0 < $bx1 + $::m2_space && $bx0 < $ax1 + $::m2_space)}]
  }
  return 0
}

# Every pin of a routed net, and every pin that left one for no net.
set plan {}
set lost {}
dict for {name net} $routed {
  foreach iterm [$net getITerms] {
    lappend plan [list $iterm $net]
  }
}
dict for {source -} $scanned {
  if {![dict exists $nets_before $source]} {
    continue
  }
  foreach iterm [dict get $nets_before $source] {
    if {[$iterm getNet] eq "NULL"} {
      lappend lost $iterm
    }
  }
}

set kept {}
set unkept {}
foreach entry $plan {
  lassign $entry iterm net
  if {![dict exists $cuts $iterm]} {
    lappend unkept [list $iterm $net "no cut in revision A"]
    continue
  }
  lappend kept [list $iterm $net [dict get $cuts $iterm]]
}
# Clashes between the landings of different nets from one old net: the pins of each clashing pair,
# by their index in kept.
proc clashes {kept fixed} {
  set by_track [dict create]
  set index 0
  foreach entry $kept {
    lassign $entry iterm net pin_cuts
    foreach cut $pin_cuts {
      set rect [lindex $cut 2]
      dict lappend by_track [expr {[lindex $rect 1] / (2 * $::m2_width)}] [list $index $net $rect [lindex $cut 3]]
    }
    incr index
  }
  set pairs {}
  dict for {band members} $by_track {
    set near {}
    foreach offset {-1 0 1} {
      set key [expr {$band + $offset}]
      if {[dict exists $by_track $key]} {
        lappend near {*}[dict get $by_track $key]
      }
    }
    foreach a $members {
      lassign $a ia neta recta sourcea
      foreach b $near {
        lassign $b ib netb rectb sourceb
        if {$ia >= $ib || $neta eq $netb || $sourcea ne $sourceb || ![clash $recta $rectb]} {
          continue
        }
        lappend pairs [list $ia $ib]
      }
    }
  }
  # M2 pin shapes of pins reached on M2, which stay where they are: only the landing is named.
  foreach entry $fixed {
    lassign $entry netb rectb sourceb
    set band [expr {[lindex $rectb 1] / (2 * $::m2_width)}]
    foreach offset {-1 0 1} {
      set key [expr {$band + $offset}]
      if {![dict exists $by_track $key]} {
        continue
      }
      foreach a [dict get $by_track $key] {
        lassign $a ia neta recta sourcea
        if {$neta ne $netb && $sourcea eq $sourceb && [clash $recta $rectb]} {
          lappend pairs [list $ia $ia]
        }
      }
    }
  }
  return $pairs
}

# The M2 pin shapes of the routed nets' pins that have no cut, with their nets then and before.
set fixed {}
foreach entry $unkept {
  lassign $entry iterm net reason
  if {![dict exists $pins_before $iterm]} {
    continue
  }
  foreach rect [landing_pin_rects $iterm $m2] {
    lappend fixed [list $net $rect [dict get $pins_before $iterm]]
  }
}

# First the clashing landings are cut back to the least length round their cuts.
set shortened [dict create]
foreach pair [clashes $kept $fixed] {
  foreach index $pair {
    dict set shortened $index 1
  }
}
# A landing cut back is placed along its old metal where its new ends keep clear of held nets'
# M2 and of the other landings: on its track by the end-to-end rule, on neighbouring tracks by
# the corner and end-of-line rules where the two do not run side by side.
proc clear_window {net x0 y0 x1 y1 others} {
  set half [expr {$::m2_width / 2}]
  set track [expr {($y0 + $y1) / 2 / (2 * $::m2_width)}]
  set near {}
  for {set bin [expr {$x0 / 1000 - 1}]} {$bin <= $x1 / 1000 + 1} {incr bin} {
    foreach offset {-1 0 1} {
      set key "$bin,[expr {$track + $offset}]"
      if {[dict exists $::held_m2 $key]} {
        lappend near {*}[dict get $::held_m2 $key]
      }
    }
  }
  lappend near {*}$others
  foreach entry $near {
    lassign $entry other rect
    if {$other eq $net} {
      continue
    }
    lassign $rect ox0 oy0 ox1 oy1
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    if {$gap_y < 0 && $gap_x < $::end_to_end + 5} {
      return 0
    }
    if {$gap_y >= 0 && $gap_y < 20 && $gap_x >= 0 && $gap_x < 24} {
      return 0
    }
  }
  return 1
}

# A landing left at its full length can clash with one cut back beside it (r20: a pin's whole old
# bar ran to 17 nm from the corner of a neighbour's landing cut back on the next track, and gave
# way). Such a landing is cut back too, and every landing cut back is placed again, until no clash
# names a landing at its full length.
set kept_full $kept
set rounds 0
while {1} {
  incr rounds
  set kept $kept_full
  set unclear [dict create]
  dict for {index -} $shortened {
    lassign [lindex $kept $index] iterm net pin_cuts
    set others {}
    set other_index 0
    foreach entry $kept {
      if {$other_index != $index} {
        # Other landings as they will be: cut back where they are to be.
        lassign $entry other_iterm other_net other_cuts
        set slot [expr {[dict exists $shortened $other_index] ? 4 : 2}]
        foreach cut $other_cuts {
          lappend others [list $other_net [lindex $cut $slot]]
        }
      }
      incr other_index
    }
    foreach entry $fixed {
      lassign $entry other_net rect
      lappend others [list $other_net $rect]
    }
    set short {}
    foreach cut $pin_cuts {
      lassign $cut x y rect source short_rect
      lassign $rect lo y0 hi y1
      lassign $short_rect slo - shi -
      set length [expr {$shi - $slo}]
      set chosen ""
      # From the least window round the cut outward, both ways, within the old metal and over the
      # cut's enclosure.
      set enclosure 14
      set first [expr {max($lo, $x + $enclosure - $length)}]
      set last [expr {min($hi - $length, $x - $enclosure)}]
      set order {}
      for {set step 0} {$slo - $step >= $first || $slo + $step <= $last} {incr step} {
        foreach start [list [expr {$slo - $step}] [expr {$slo + $step}]] {
          if {$start >= $first && $start <= $last} {
            lappend order $start
          }
        }
      }
      foreach start $order {
        if {[clear_window $net $start $y0 [expr {$start + $length}] $y1 $others]} {
          set chosen [list $start $y0 [expr {$start + $length}] $y1]
          break
        }
      }
      if {$chosen eq ""} {
        dict set unclear $index 1
        set chosen $short_rect
      }
      lappend short [list $x $y $chosen $source $chosen]
    }
    lset kept $index [list $iterm $net $short]
  }
  set grown 0
  foreach pair [clashes $kept $fixed] {
    foreach index $pair {
      if {![dict exists $shortened $index]} {
        dict set shortened $index 1
        set grown 1
      }
    }
  }
  if {!$grown || $rounds >= 8} {
    break
  }
}
# Where they still clash, the pin that changed net gives way; where both did, the second. A landing
# that found no clear place gives way too.
set dropped $unclear
foreach pair [clashes $kept $fixed] {
  lassign $pair ia ib
  lassign [lindex $kept $ia] iterm_a net_a
  if {[dict exists $pins_before $iterm_a] && [dict get $pins_before $iterm_a] ne $net_a} {
    dict set dropped $ia 1
  } else {
    dict set dropped $ib 1
  }
}
set landed {}
set index 0
foreach entry $kept {
  if {[dict exists $dropped $index]} {
    lassign $entry iterm net
    lappend unkept [list $iterm $net "its landing would clash with another net's"]
  } else {
    lappend landed $entry
  }
  incr index
}
puts "eco_revision_b: [dict size $shortened] landings cut back to the least length in $rounds rounds, [dict size $dropped] given up"

# Old wires go; spares' landing nets whose pin has left them go too, their cut and landing now the
# pin's own.
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {source -} $scanned {
  if {[$source isSpecial] && [llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0} {
    odb::dbNet_destroy $source
  }
}

# A pin left without a net keeps its cut and landing as metal of a net that holds only that pin.
set floating 0
foreach iterm $lost {
  if {![dict exists $cuts $iterm]} {
    continue
  }
  set inst [$iterm getInst]
  set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_cut"]
  $net setSigType SIGNAL
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $hold
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach cut [dict get $cuts $iterm] {
    lassign $cut x y rect
    odb::dbSBox_create $swire $via12 $x $y NONE
    odb::dbSBox_create $swire $m2 {*}$rect NONE
  }
  incr floating
}

# Landings stand in for the pins. Pins that revision A reached on their own M2 shapes, with no
# cut of the router's, get V1 blockages over their M1, so that the router reaches them so again.
set stand_ins {}
foreach entry $landed {
  lassign $entry iterm net pin_cuts
  lappend stand_ins [landing_stand_in $iterm $net $pin_cuts]
}
set on_m2 {}
foreach entry $unkept {
  lassign $entry iterm net reason
  if {$reason eq "no cut in revision A" && [llength [landing_pin_rects $iterm $m2]]} {
    lappend on_m2 $iterm
  }
}
set blockages [landing_block_v1 $on_m2]
puts "eco_revision_b: [llength $on_m2] pins reached on their own M2 shapes, under [llength $blockages] V1 blockages"
puts "eco_revision_b: [llength $landed] pins keep their cuts, [llength $unkept] do not, $floating left without a net keep theirs as floating metal"
set channel [open $::env(ECO_RECORD_DIR)/cuts_not_kept.txt w]
foreach entry $unkept {
  lassign $entry iterm net reason
  puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[$net getName]\t$reason"
}
close $channel

# Spare cells whose landings clash lose a cut, which a metal-only change must not; a second pass of
# the change avoids them. So it does a pin of revision A that moved to a new net and lost its cut.
set clashing [dict create]
foreach entry $unkept {
  lassign $entry iterm net reason
  set name [[$iterm getInst] getName]
  if {![string match "*would clash*" $reason]} {
    continue
  }
  set moved [expr {[dict exists $pins_before $iterm] && [dict get $pins_before $iterm] ne $net}]
  if {[string match spare_* $name] && $moved} {
    dict set clashing $name 1
  } elseif {$moved} {
    dict set clashing "$name/[[$iterm getMTerm] getName]" 1
  } elseif {[dict exists $pins_before $iterm]} {
    # A pin that kept its net gave way to a neighbour in its row, within 1 um, that left the same
    # old net: that neighbour's spare is avoided (a free spare between two taken ones lost its
    # tie's cut).
    lassign [$iterm getAvgXY] found x y
    foreach other [dict get $nets_before [dict get $pins_before $iterm]] {
      set other_name [[$other getInst] getName]
      if {$other eq $iterm || ![string match spare_* $other_name] || [$other getNet] eq [dict get $pins_before $iterm]} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      if {abs($other_y - $y) < $dbu / 10 && abs($other_x - $x) <= $dbu} {
        dict set clashing $other_name 1
      }
    }
  }
}
set channel [open $::env(ECO_RECORD_DIR)/clashing_spares.txt w]
foreach name [dict keys $clashing] {
  puts $channel $name
}
close $channel

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

foreach entry $held {
  lassign $entry net special
  odb::dbSWire_destroy $special
  $net clearSpecial
}

# Pins back on their nets, with the kept cuts.
landing_unblock $blockages
# The joining rule: foot by default; the level's RSU_LANDING_JOIN may name branches.
set join [expr {[info exists ::env(RSU_LANDING_JOIN)] && $::env(RSU_LANDING_JOIN) ne "" ? $::env(RSU_LANDING_JOIN) : "foot"}]
if {$join ni {foot branches}} {
  utl::error ECO 40 "RSU_LANDING_JOIN is $join, not foot or branches."
}
lassign [landing_restore $stand_ins $join] joined apart
puts "eco_revision_b: $joined kept cuts joined to the router's wire in their landing ($join), $apart by the landing's shape alone"

# SAME-NET GAPS
# The router keeps no end-of-line rule between two pieces of one net's M2 on a track, which
# sign-off's check holds (a gap of 25 nm between an M2 piece of the router's and a via's enclosure,
# r19). On each routed net, two such pieces closer than 54 nm, where no other metal fits beside
# M2's spacing on both sides, are joined by an M2 piece across the gap.
set bridges 0
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  lassign [wire_shapes $wire] rects
  set tracks [dict create]
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$layer ne $m2 || $y1 - $y0 != $m2_width} {
      continue
    }
    dict lappend tracks "$y0 $y1" [list $x0 $x1]
  }
  set encoder ""
  dict for {track spans} $tracks {
    lassign $track y0 y1
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] lo hi
    foreach span [lrange $spans 1 end] {
      lassign $span a b
      if {$a > $hi && $a - $hi < 54} {
        if {$encoder eq ""} {
          set encoder [odb::dbWireEncoder]
          $encoder append $wire
        }
        set y [expr {($y0 + $y1) / 2}]
        $encoder newPath $m2 ROUTED
        $encoder addPoint $hi $y 0
        $encoder addPoint $a $y 0
        incr bridges
      }
      if {$a > $hi} {
        set lo $a
      }
      set hi [expr {max($hi, $b)}]
    }
  }
  if {$encoder ne ""} {
    $encoder end
  }
}
puts "eco_revision_b: $bridges gaps between pieces of one net's M2 joined"

# LAST MARKERS
# The router's check on the whole top, now that every net is plain wiring again; markers from M3
# up are mended by lengthening a wire of their nets (mend_markers.tcl), and what is left stays in
# the report for sign-off's routing check to judge.
drt::check_drc -output_file $::env(REPORTS_DIR)/6_eco_markers.rpt
lassign [mend_markers $::env(REPORTS_DIR)/6_eco_markers.rpt $routed $::env(REPORTS_DIR)] total mended left routed
puts "eco_revision_b: the router's check found $total markers, $mended mended, [llength $left] left"
foreach marker $left {
  puts "eco_revision_b: left: $marker"
}

# STRAIGHT RUNS
# Each routed net's wire is written anew as straight runs with a point at every joint
# (wire_runs.tcl): the same metal, so that the extraction finds every kept cut joined.
set rewritten 0
set merged 0
set unwired 0
set kept_as_is {}
dict for {name net} $routed {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unwired
    continue
  }
  set count [wire_runs_rewrite $net]
  if {$count < 0} {
    lappend kept_as_is $name
  } else {
    incr rewritten
    incr merged $count
  }
}
puts "eco_revision_b: $rewritten routed nets written as straight runs ($merged overlapping pieces merged),\
  $unwired without a wire, [llength $kept_as_is] kept as they were: [lrange $kept_as_is 0 9]"
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
