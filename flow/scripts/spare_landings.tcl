# VIA-READY SPARE CELLS
# Before detailed routing, each spare cell's unused output gets a VIA12 (the V1 cut from its M1
# pin to M2) and a minimum-area M2 landing, as the wire of a net of its own that holds only that
# pin, so that a later metal-only change can take the spare from M2 up and leave V1 as it is.
#
# Each tied input that is reached on M1, and each tie cell's output, gets a landing too, chosen by
# the same rules. Every landing stands in for its pin while the router runs (landing_pins.tcl);
# the POST_DETAIL_ROUTE hook puts the pins back with their cuts. Left to itself, the router joins two
# inputs of one cell with a short M2 bar between cuts on one track, which a later change cannot
# split between two nets without moving a cut. Inputs with M2 pin shapes of their own are reached
# there and need no cut.
#
# A landing is a point of the pin's M1 strips (18 nm wide, vertical) where the cut's M1 enclosure
# lies inside the strip and the cut sits on an M2 track, with an M2 bar centred on it. Points are
# tried from the middle track out; one whose bar would come near a landing already made, on its
# track or a neighbouring one, is passed over.
source [file join [file dirname [info script]] landing_pins.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::m1 [$tech findLayer M1]
set ::m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]
if {$via12 eq "NULL"} {
  utl::error FLW 930 "Spare landings: the technology has no VIA12."
}

# The cut's enclosure on M1 and M2, from the via's own boxes.
foreach box [$via12 getBoxes] {
  set layer [$box getTechLayer]
  if {$layer eq $::m1} {
    set ::enclosure_m1 [list [expr {-[$box xMin]}] [expr {-[$box yMin]}]]
  }
}
# An M2 bar of the layer's width whose area meets the layer's minimum, rounded up to whole nm.
set ::m2_width [$::m2 getWidth]
# The layer's minimum area comes in database units squared.
set m2_area [$::m2 getArea]
set ::half_bar [expr {int(ceil($m2_area / $::m2_width / 2.0))}]
# Two landings keep this much M2 between them along the track: on one track clear of M2's end-to-end
# rule (31 nm), on neighbouring tracks clear of its end-of-line (18 nm ahead) and corner (20 nm)
# rules. The same holds against cells' own M2.
set ::landing_gap 36
set ::landing_gap_next 24
set ::tracks [lsort -integer -unique [[$block findTrackGrid $::m2] getGridY]]


# Landing points of a pin, the middle track first.
proc landing_points {iterm} {
  set inst [$iterm getInst]
  set points {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $::m1} {
        continue
      }
      lassign [landing_placed_rect $inst $box] x0 y0 x1 y1
      if {$x1 - $x0 != 2 * [lindex $::enclosure_m1 0]} {
        continue
      }
      set x [expr {($x0 + $x1) / 2}]
      set found {}
      foreach y $::tracks {
        if {$y - [lindex $::enclosure_m1 1] >= $y0 && $y + [lindex $::enclosure_m1 1] <= $y1} {
          lappend found [list $x $y]
        }
      }
      set middle [expr {[llength $found] / 2}]
      set order {}
      for {set step 0} {[llength $order] < [llength $found]} {incr step} {
        foreach index [list [expr {$middle - $step}] [expr {$middle + $step}]] {
          if {$index >= 0 && $index < [llength $found] && [lsearch -exact $order $index] < 0} {
            lappend order $index
          }
        }
      }
      foreach index $order {
        lappend points [lindex $found $index]
      }
    }
  }
  return $points
}

# M2 shapes of cells, pins and obstructions (XOR2, scan flops and others have them), placed and
# filed in bins of 1 um, so that a bar is held clear of its own cell's and its neighbours'.
set ::bin 1000
set ::m2_bins [dict create]
set m2_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $m2_masters $master]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $::m2} {
            lappend boxes $box
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $::m2} {
        lappend boxes $box
      }
    }
    dict set m2_masters $master $boxes
  }
  foreach box [dict get $m2_masters $master] {
    set rect [landing_placed_rect $inst $box]
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
      for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
        dict lappend ::m2_bins "$bx,$by" $rect
      }
    }
  }
}

proc near_m2 {x y} {
  set rects {}
  for {set bx [expr {$x / $::bin - 1}]} {$bx <= $x / $::bin + 1} {incr bx} {
    for {set by [expr {$y / $::bin - 1}]} {$by <= $y / $::bin + 1} {incr by} {
      if {[dict exists $::m2_bins "$bx,$by"]} {
        lappend rects {*}[dict get $::m2_bins "$bx,$by"]
      }
    }
  }
  return $rects
}

# Whether a bar at {x y} keeps clear of the cell's own M2 shapes and of the bars already made.
proc clear_of {x y bars} {
  # Cells' M2 is held to the same gap where it lies on the bar's track, or on the next one unless
  # it runs the bar's whole length there.
  set bx0 [expr {$x - $::half_bar}]
  set bx1 [expr {$x + $::half_bar}]
  set by0 [expr {$y - $::m2_width / 2}]
  set by1 [expr {$y + $::m2_width / 2}]
  foreach rect [near_m2 $x $y] {
    lassign $rect x0 y0 x1 y1
    set gap_y [expr {max($y0 - $by1, $by0 - $y1)}]
    set gap_x [expr {max($x0 - $bx1, $bx0 - $x1)}]
    set alongside [expr {$gap_y > 0 && $x0 <= $bx0 && $x1 >= $bx1}]
    set need [expr {$gap_y > 0 ? $::landing_gap_next : $::landing_gap}]
    if {$gap_y <= $::m2_width && $gap_x < $need && !$alongside} {
      return 0
    }
  }
  set pitch [expr {$::m2_width * 2}]
  foreach bar $bars {
    lassign $bar bx by
    set gap [expr {abs($x - $bx) - 2 * $::half_bar}]
    set need [expr {$y == $by ? $::landing_gap : $::landing_gap_next}]
    if {abs($y - $by) <= $pitch && $gap < $need} {
      return 0
    }
  }
  return 1
}

# Each spare cell's pins are placed together, by a search over their points for the choice that
# leaves the fewest tied inputs without a landing. An output must have a landing; a tied input that
# can have none is left to the router on its tie net.
proc place_pins {pins points bars index} {
  if {$index == [llength $pins]} {
    return [list 0 {}]
  }
  lassign [lindex $pins $index] iterm kind
  set best ""
  foreach point [lindex $points $index] {
    if {![clear_of {*}$point $bars]} {
      continue
    }
    set rest [place_pins $pins $points [concat $bars [list $point]] [expr {$index + 1}]]
    if {[llength $rest] && ($best eq "" || [lindex $rest 0] < [lindex $best 0])} {
      set best [list [lindex $rest 0] [concat [list $point] [lindex $rest 1]]]
      if {[lindex $best 0] == 0} {
        return $best
      }
    }
  }
  if {$kind eq "input"} {
    set rest [place_pins $pins $points $bars [expr {$index + 1}]]
    if {[llength $rest] && ($best eq "" || [lindex $rest 0] + 1 < [lindex $best 0])} {
      set best [list [expr {[lindex $rest 0] + 1}] [concat [list ""] [lindex $rest 1]]]
    }
  }
  return $best
}

set bars {}
set made 0
set missing {}
set ::spare_stand_ins {}
set ::landing_count 0
set open {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net eq "NULL"} {
      set points [landing_points $iterm]
      lappend pins [list [llength $points] $iterm output $points]
    } elseif {$net ne "NULL" && ![llength [landing_pin_rects $iterm $::m2]] && [$net getSigType] eq "SIGNAL"} {
      # A tied input, or the tie cell's own output.
      set points [landing_points $iterm]
      lappend pins [list [llength $points] $iterm input $points]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set order {}
  set points {}
  foreach pin $pins {
    lappend order [lrange $pin 1 2]
    lappend points [lindex $pin 3]
  }
  set found [place_pins $order $points $bars 0]
  if {![llength $found]} {
    foreach pin $order {
      if {[lindex $pin 1] eq "output"} {
        lappend missing "[$inst getName]/[[[lindex $pin 0] getMTerm] getName]"
      }
    }
    continue
  }
  foreach pin $order chosen [lindex $found 1] {
    lassign $pin iterm kind
    if {$chosen eq ""} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign $chosen x y
    lappend bars $chosen
    if {$kind eq "input"} {
      set rect [list [expr {$x - $::half_bar}] [expr {$y - $::m2_width / 2}] [expr {$x + $::half_bar}] [expr {$y + $::m2_width / 2}]]
      lappend ::spare_stand_ins [landing_stand_in $iterm [$iterm getNet] [list [list $x $y $rect]]]
      continue
    }
    # An output's landing stands in for it on a net of its own while the router runs, like the
    # tied pins', so that the router keeps M2's end-of-line rules from it; afterwards the pin holds
    # the cut and landing as the net's wire.
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_cut"]
    $net setSigType SIGNAL
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    $net setDoNotTouch 1
    set rect [list [expr {$x - $::half_bar}] [expr {$y - $::m2_width / 2}] [expr {$x + $::half_bar}] [expr {$y + $::m2_width / 2}]]
    lappend ::spare_stand_ins [landing_stand_in $iterm $net [list [list $x $y $rect]]]
    incr made
  }
}
puts "spare_landings: $made spare outputs given a VIA12 and an M2 landing of [expr {2 * $::half_bar}] x $::m2_width nm"
puts "spare_landings: [llength $::spare_stand_ins] spare pins, outputs and tied pins, stand on landings for the\
  routing; [llength $open] tied pins left to the router: [lrange $open 0 9]"
if {[llength $missing]} {
  utl::error FLW 932 "Spare landings: no landing for [llength $missing] outputs: [lrange $missing 0 9]"
}
