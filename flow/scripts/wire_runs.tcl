# STRAIGHT RUNS
# Rewrites a routed net's wire so that every joint lies on a point of a path. The rewritten wire
# draws the same metal: on each layer and track, the net's wire pieces of one width are merged into
# runs with no two pieces overlapping, and each run is a path with a point at every via, every
# end or crossing of another piece and every point of the old paths on it. A patch that is a
# piece of such a line (as wide as the layer's wire and centred on its track) is merged into the
# line's runs as well: a kept landing is a patch, and where the router's wire ends short of it on
# both sides the landing alone joins them, which an extraction that builds its network from paths
# does not see (signed-key change alone: 4 nets with partial parasitics). Vias and other patches
# stay as they were. An extraction that builds its network from the wire's points then finds each
# joint where the metal has one, also where the revision's joins laid a piece along the router's
# own M2 or a landing held several cuts (r19: such overlaps left pins apart in sign-off's
# extraction although the metal joined them).
#
# wire_runs_rewrite gives back the number of pieces merged into runs, or -1 where it leaves the
# wire as it was: no wire, a non-default rule, a block's via, a short or a joint it cannot place.

proc wire_runs_rewrite {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # Lines: key {layer H|V coordinate width} -> list of {lo hi}; points: key -> positions along it.
  set lines [dict create]
  set marks [dict create]
  set vias {}
  set patches {}
  set at [dict create]
  set layer ""
  set previous ""
  set pieces 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_RULE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      return -1
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set from [$decoder getJunctionValue]
      if {![dict exists $at $from]} {
        return -1
      }
      lassign [dict get $at $from] px py
      set previous [list $px $py ""]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      lassign $point px py ext
      if {$op == $odb::dbWireDecoder_POINT} {
        set ext ""
      }
      dict set at [$decoder getJunctionId] [list $px $py]
      wire_runs_mark marks $layer $px $py
      if {$previous ne ""} {
        lassign $previous qx qy qext
        set half [expr {[$layer getWidth] / 2}]
        set e0 [expr {$qext eq "" ? $half : $qext}]
        set e1 [expr {$ext eq "" ? $half : $ext}]
        if {$qy == $py && $qx != $px} {
          set lo [expr {$qx < $px ? $qx - $e0 : $px - $e1}]
          set hi [expr {$qx < $px ? $px + $e1 : $qx + $e0}]
          dict lappend lines [list $layer H $py [$layer getWidth]] [list $lo $hi]
          incr pieces
        } elseif {$qx == $px && $qy != $py} {
          set lo [expr {$qy < $py ? $qy - $e0 : $py - $e1}]
          set hi [expr {$qy < $py ? $py + $e1 : $qy + $e0}]
          dict lappend lines [list $layer V $px [$layer getWidth]] [list $lo $hi]
          incr pieces
        } elseif {$qx != $px || $qy != $py} {
          return -1
        }
      }
      set previous [list $px $py $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] px py
      set via [$decoder getTechVia]
      dict set at [$decoder getJunctionId] [list $px $py]
      lappend vias [list $via $px $py]
      wire_runs_mark marks [$via getBottomLayer] $px $py
      wire_runs_mark marks [$via getTopLayer] $px $py
      set layer [$decoder getLayer]
      set previous [list $px $py ""]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$previous eq ""} {
        return -1
      }
      lassign $previous px py
      set piece [wire_runs_patch_piece $layer $px $py [$decoder getRect]]
      if {$piece eq ""} {
        lappend patches [list $layer $px $py {*}[$decoder getRect]]
      } else {
        lassign $piece key lo hi
        dict lappend lines $key [list $lo $hi]
        incr pieces
      }
    } elseif {$op in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      continue
    } else {
      return -1
    }
  }
  # Runs: the pieces of each line merged where they overlap or touch.
  set runs [dict create]
  set merged 0
  dict for {key spans} $lines {
    set spans [lsort -integer -index 0 $spans]
    set out {}
    foreach span $spans {
      lassign $span lo hi
      if {[llength $out] && $lo <= [lindex $out end 1]} {
        lset out end 1 [expr {max([lindex $out end 1], $hi)}]
        incr merged
      } else {
        lappend out [list $lo $hi]
      }
    }
    dict set runs $key $out
  }
  # Crossings and ends of pieces of the other direction on the same layer are points of both.
  dict for {key spans} $runs {
    lassign $key layer dir coordinate width
    if {$dir ne "H"} {
      continue
    }
    dict for {other ospans} $runs {
      lassign $other olayer odir ocoordinate
      if {$olayer ne $layer || $odir ne "V"} {
        continue
      }
      foreach span $spans {
        lassign $span lo hi
        if {$ocoordinate <= $lo || $ocoordinate >= $hi} {
          continue
        }
        foreach ospan $ospans {
          lassign $ospan olo ohi
          if {$coordinate > $olo && $coordinate < $ohi} {
            wire_runs_mark marks $layer $ocoordinate $coordinate
          }
        }
      }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  dict for {key spans} $runs {
    lassign $key layer dir coordinate width
    foreach span $spans {
      lassign $span lo hi
      set inner {}
      if {[dict exists $marks $layer]} {
        foreach mark [dict get $marks $layer] {
          lassign $mark mx my
          set along [expr {$dir eq "H" ? $mx : $my}]
          set across [expr {$dir eq "H" ? $my : $mx}]
          if {$across == $coordinate && $along > $lo && $along < $hi} {
            lappend inner $along
          }
        }
      }
      $encoder newPath $layer ROUTED
      if {$dir eq "H"} {
        $encoder addPoint $lo $coordinate 0
        foreach along [lsort -integer -unique $inner] {
          $encoder addPoint $along $coordinate
        }
        $encoder addPoint $hi $coordinate 0
      } else {
        $encoder addPoint $coordinate $lo 0
        foreach along [lsort -integer -unique $inner] {
          $encoder addPoint $coordinate $along
        }
        $encoder addPoint $coordinate $hi 0
      }
    }
  }
  foreach entry [lsort -unique $vias] {
    lassign $entry via x y
    $encoder newPath [$via getBottomLayer] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
  }
  foreach entry [lsort -unique $patches] {
    lassign $entry layer x y dx0 dy0 dx1 dy1
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $dx0 $dy0 $dx1 $dy1
  }
  $encoder end
  return $merged
}

proc wire_runs_mark {name layer x y} {
  upvar $name marks
  dict lappend marks $layer [list $x $y]
}

# A patch {dx0 dy0 dx1 dy1} at (x, y) that covers exactly a piece of a line of the layer's wire
# width gives {key lo hi} for the lines of wire_runs_rewrite, the layer's own direction first;
# any other patch gives "".
proc wire_runs_patch_piece {layer x y rect} {
  lassign $rect dx0 dy0 dx1 dy1
  set x0 [expr {$x + min($dx0, $dx1)}]
  set x1 [expr {$x + max($dx0, $dx1)}]
  set y0 [expr {$y + min($dy0, $dy1)}]
  set y1 [expr {$y + max($dy0, $dy1)}]
  set width [$layer getWidth]
  if {$width % 2} {
    return ""
  }
  set horizontal [list H [expr {$y1 - $y0}] [expr {($y0 + $y1) / 2}] $x0 $x1]
  set vertical [list V [expr {$x1 - $x0}] [expr {($x0 + $x1) / 2}] $y0 $y1]
  set order [expr {[$layer getDirection] eq "VERTICAL" ? [list $vertical $horizontal] : [list $horizontal $vertical]}]
  foreach candidate $order {
    lassign $candidate dir across coordinate lo hi
    if {$across == $width && $hi > $lo} {
      return [list [list $layer $dir $coordinate $width] $lo $hi]
    }
  }
  return ""
}
