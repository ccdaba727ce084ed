# LANDINGS AS PINS
# Procedures shared by revision A's spare landings and revision B's routing. A cell pin that is to
# keep a given VIA12 (the V1 cut from its M1 to M2) leaves its net for the routing, and the cut's
# M2 landing stands in for it as a pin of the net on M2, so that the router joins the landing and
# lays no cut of its own there. Afterwards the pin joins its net again, and the net's wire gets the
# cut, the landing, and the short M2 piece from the cut to the point where the router reached the
# landing, so that the wire's points join.

# A master's box as placed on an instance.
proc landing_placed_rect {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] ox oy
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy + $height - $y1}] [expr {$ox + $x1}] [expr {$oy + $height - $y0}]] }
    MY { return [list [expr {$ox + $width - $x1}] [expr {$oy + $y0}] [expr {$ox + $width - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox + $width - $x1}] [expr {$oy + $height - $y1}] [expr {$ox + $width - $x0}] [expr {$oy + $height - $y0}]] }
    default { utl::error FLW 940 "Landings: orientation [$inst getOrient] of [$inst getName] is not handled." }
  }
}

# A pin's shapes on one layer, as placed.
proc landing_pin_rects {iterm layer} {
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend rects [landing_placed_rect [$iterm getInst] $box]
      }
    }
  }
  return $rects
}

# Lifts dont_touch from a pin's cell and net, and gives back what it was.
proc landing_lift {iterm net} {
  set inst [$iterm getInst]
  set holds [list [$inst isDoNotTouch] [expr {$net ne "NULL" ? [$net isDoNotTouch] : 0}]]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  return $holds
}

# Takes the pin off its net and puts a pin of the net on M2 at each landing {x y rect}. Gives back
# the record that landing_restore takes.
proc landing_stand_in {iterm net cuts} {
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set holds [landing_lift $iterm $net]
  $iterm disconnect
  set terms {}
  foreach cut $cuts {
    set rect [lindex $cut 2]
    set name "landing_[incr ::landing_count]"
    $net setDoNotTouch 0
    set bterm [odb::dbBTerm_create $net $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 941 "Landings: no pin $name could be made."
    }
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m2 {*}$rect
    $bpin setPlacementStatus FIRM
    lappend terms $bterm
  }
  [$iterm getInst] setDoNotTouch [lindex $holds 0]
  $net setDoNotTouch [lindex $holds 1]
  return [list $iterm $net $cuts $terms $holds]
}

# The points on M2 of a routed wire: path points on M2 and the feet of vias up from M2.
proc landing_m2_points {wire} {
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$layer eq $m2} {
        lappend points [$decoder getPoint]
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$layer eq $m2} {
        lappend points [$decoder getPoint]
      }
      set layer [$decoder getLayer]
    }
  }
  return $points
}

# Puts each pin back on its net with its cuts, landings and joining pieces. Gives back the number
# of cuts joined at a point of the router's wire and the number joined by the landing's shape
# alone (where the router's wire only crosses it).
proc landing_restore {records} {
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set via12 [$tech findVia VIA12]
  set joined 0
  set apart 0
  foreach record $records {
    lassign $record iterm net cuts terms holds
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    foreach bterm $terms {
      odb::dbBTerm_destroy $bterm
    }
    $iterm connect $net
    $inst setDoNotTouch [lindex $holds 0]
    $net setDoNotTouch [lindex $holds 1]
    set wire [$net getWire]
    set points {}
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    } else {
      set points [landing_m2_points $wire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach cut $cuts {
      lassign $cut x y rect
      lassign $rect x0 y0 x1 y1
      $encoder newPath $m1 ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via12
      $encoder newPath $m2 ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
      # The router's nearest point inside the landing.
      set best ""
      set best_distance 1e18
      foreach point $points {
        lassign $point px py
        if {$py == $y && $px >= $x0 && $px <= $x1 && abs($px - $x) < $best_distance} {
          set best $px
          set best_distance [expr {abs($px - $x)}]
        }
      }
      if {$best ne "" && $best != $x} {
        $encoder newPath $m2 ROUTED
        $encoder addPoint $x $y
        # No extension past the router's point, which may lie on the landing's edge.
        $encoder addPoint $best $y 0
      }
      if {$best ne ""} {
        incr joined
      } else {
        incr apart
      }
    }
    $encoder end
  }
  return [list $joined $apart]
}

# V1 blockages over pins that the router is to reach on their own M2 shapes, as revision A did,
# so that it lays no cut on their M1. Gives back the blockages, for landing_unblock.
proc landing_block_v1 {iterms} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set v1 [$tech findLayer V1]
  set made {}
  foreach iterm $iterms {
    foreach rect [landing_pin_rects $iterm $m1] {
      lappend made [odb::dbObstruction_create $block $v1 {*}$rect]
    }
  }
  return $made
}

proc landing_unblock {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
