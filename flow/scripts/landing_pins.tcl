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

# The points on M2 of a routed wire, {x y foot branch}: path points on M2 (foot 0) and the feet
# of vias up from M2 (foot 1); and its M2 segments along a track, {x0 x1 y branch}. branch names
# the piece of the wire that the point lies on: along each path and through its junctions, and
# between points that share a layer and a place. Patches join nothing.
proc landing_find {parents id} {
  upvar $parents parent
  while {[dict exists $parent $id] && [dict get $parent $id] ne $id} {
    set id [dict get $parent $id]
  }
  return $id
}

proc landing_m2_points {wire} {
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set points {}
  set segments {}
  set at [dict create]
  set parent [dict create]
  set places [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set previous [$decoder getJunctionValue]
      dict set parent $previous [landing_find parent $previous]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_TECH_VIA \
        $odb::dbWireDecoder_VIA]} {
      set id [$decoder getJunctionId]
      dict set parent $id $id
      if {$previous ne ""} {
        dict set parent [landing_find parent $id] [landing_find parent $previous]
      }
      lassign [$decoder getPoint] px py
      if {$layer eq $m2 && $previous ne "" && [dict exists $at $previous] &&
          $op != $odb::dbWireDecoder_TECH_VIA && $op != $odb::dbWireDecoder_VIA} {
        lassign [dict get $at $previous] qx qy
        if {$qy == $py && $qx != $px} {
          lappend segments [list [expr {min($qx, $px)}] [expr {max($qx, $px)}] $py $id]
        }
      }
      set layers [list $layer]
      if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set below $layer
        set layer [$decoder getLayer]
        lappend layers $layer
        if {$below eq $m2} {
          lappend points [list $px $py 1 $id]
        }
      } elseif {$layer eq $m2} {
        lappend points [list $px $py 0 $id]
      }
      dict set at $id [list $px $py]
      foreach on $layers {
        set place "$on,$px,$py"
        if {[dict exists $places $place]} {
          dict set parent [landing_find parent $id] [landing_find parent [dict get $places $place]]
        } else {
          dict set places $place $id
        }
      }
      set previous $id
    }
  }
  set found {}
  foreach point $points {
    lassign $point px py foot id
    lappend found [list $px $py $foot [landing_find parent $id]]
  }
  set spans {}
  foreach segment $segments {
    lassign $segment x0 x1 py id
    lappend spans [list $x0 $x1 $py [landing_find parent $id]]
  }
  return [list $found $spans]
}

# Whether rank a, a list of numbers, comes before rank b.
proc landing_rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# Puts each pin back on its net with its cuts, landings and joining pieces. Gives back the number
# of cuts joined at a point of the router's wire and the number joined by the landing's shape
# alone (where the router's wire only crosses it). join is nearest (revision A's spare landings),
# foot or branches (revision B's kept landings, see below).
proc landing_restore {records {join nearest}} {
  set foot_first [expr {$join ne "nearest"}]
  set branches [expr {$join eq "branches"}]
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
    set spans {}
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    } else {
      lassign [landing_m2_points $wire] points spans
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    # Branches that this pin's joins have made one.
    set joins [dict create]
    foreach cut $cuts {
      lassign $cut x y rect
      lassign $rect x0 y0 x1 y1
      $encoder newPath $m1 ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via12
      $encoder newPath $m2 ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
      # The router's nearest point inside the landing. The foot of a via up from M2 is part of
      # the router's tree for certain, whereas an M2 piece may hang on it by a patch alone, which
      # the extraction does not follow: with foot or branches, a foot comes first. With branches,
      # the router's wire may also pass through the landing, as through a pin, and reach it from
      # several branches that only the landing joins: the cut is then joined to one point of each
      # branch, and never twice to one branch, so that no loop is made.
      set chosen [dict create]
      foreach point $points {
        lassign $point px py foot branch
        if {$py != $y || $px < $x0 || $px > $x1} {
          continue
        }
        set key [expr {$branches ? [landing_find joins $branch] : 0}]
        # A point of the router's that lies on the cut itself was seen to join nothing in
        # sign-off's extraction (r19): such a point comes last.
        set rank [list [expr {$branches && $px == $x}] [expr {$foot_first && !$foot}] [expr {abs($px - $x)}]]
        if {![dict exists $chosen $key] || [landing_rank_less $rank [lindex [dict get $chosen $key] 1]]} {
          dict set chosen $key [list $px $rank]
        }
      }
      set best ""
      set first ""
      dict for {key entry} $chosen {
        set px [lindex $entry 0]
        set best $px
        if {$branches} {
          if {$first eq ""} {
            set first $key
          } else {
            dict set joins $key $first
          }
        }
        # A branch whose M2 runs across the cut touches the cut's top already: a piece beside it
        # closes a loop, after which sign-off's extraction was seen to leave pins apart (r19).
        set across 0
        if {$branches} {
          foreach span $spans {
            lassign $span sx0 sx1 sy sbranch
            if {$sy == $y && $sx0 < $x && $x < $sx1 && [landing_find joins $sbranch] eq $key} {
              set across 1
            }
          }
        }
        if {$px != $x && !$across} {
          $encoder newPath $m2 ROUTED
          $encoder addPoint $x $y
          # Without branches, no extension past the router's point, which may lie on the
          # landing's edge. With them, the piece keeps M2's default extension, within the metal of
          # the router's own point: sign-off's extraction joined pieces so drawn where it left
          # five of twelve without (r19).
          if {$branches} {
            $encoder addPoint $px $y
          } else {
            $encoder addPoint $px $y 0
          }
        }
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
