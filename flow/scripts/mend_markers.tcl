# MENDING THE ROUTER'S LAST MARKERS
# After a metal-only change is routed and the held nets are plain wiring again, the router's own
# check can find markers that its rounds did not see (r19: M3 corner spacing and minimum area
# beside kept landings; release 1.7's first layout: M2 corner spacing at the end of a router's
# stub beside a new flop). Each marker on a layer from M2 up is mended, where it can be, by
# lengthening a wire of one of its nets along its layer's direction: the nets that the change
# routed are tried first, then the others. A lengthening is kept only if the router's check then
# finds no marker in a window round the place and none more in the whole of it than before. M1
# and V1 are never drawn on, and a lengthening adds metal without moving any, so no cut and no
# landing moves.
#
# mend_markers report routed gives back {markers mended left}; routed is a dict of net names.

proc mend_markers_read {report} {
  set markers {}
  if {![file exists $report]} {
    utl::error FLW 960 "Mending: no report $report from the router's check."
  }
  set channel [open $report]
  set type ""
  set srcs {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^srcs: (.*)$} $line -> list]} {
      set srcs {}
      foreach src $list {
        if {[regexp {^net:(.*)$} $src -> name]} {
          lappend srcs $name
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
    }
  }
  close $channel
  return $markers
}

# Markers of the router's check in a box {x0 y0 x1 y1} in database units.
proc mend_markers_count {box file} {
  drt::check_drc -output_file $file -box $box
  return [llength [mend_markers_read $file]]
}

# Wire pieces of a net on a layer that reach into a box: {x0 y0 x1 y1} of each, vias' boxes too.
proc mend_markers_pieces {net layer box} {
  lassign $box bx0 by0 bx1 by1
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    set rects {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $layer} {
          lappend rects [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
        lappend pieces $rect
      }
    }
  }
  return [lsort -unique $pieces]
}

proc mend_markers {report routed work} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set markers [mend_markers_read $report]
  set total [llength $markers]
  set mended 0
  set left {}
  # A window of 0.5 um round each marker.
  set reach [expr {$dbu / 2}]
  foreach marker $markers {
    lassign $marker type srcs x0 y0 x1 y1 layer_name
    set layer [$tech findLayer $layer_name]
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    lassign $box bx0 by0 bx1 by1
    set window [list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
      lappend left $marker
      continue
    }
    set before [mend_markers_count $window $work/window.rpt]
    if {$before == 0} {
      # Mended with an earlier one.
      incr mended
      continue
    }
    set whole_before [llength [mend_markers_read $report]]
    set width [$layer getWidth]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    # Nets that the change routed first.
    set order {}
    foreach name $srcs {
      if {[dict exists $routed $name]} {
        lappend order $name
      }
    }
    foreach name $srcs {
      if {![dict exists $routed $name]} {
        lappend order $name
      }
    }
    set done 0
    foreach name $order {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      foreach piece [mend_markers_pieces $net $layer [list [expr {$bx0 - 1}] [expr {$by0 - 1}] [expr {$bx1 + 1}] [expr {$by1 + 1}]]] {
        lassign $piece px0 py0 px1 py1
        # The piece's middle line along the layer's direction, for pieces of the layer's width.
        if {$vertical} {
          if {$px1 - $px0 != $width} {
            continue
          }
          set across [expr {($px0 + $px1) / 2}]
          set lo $py0
          set hi $py1
        } else {
          if {$py1 - $py0 != $width} {
            continue
          }
          set across [expr {($py0 + $py1) / 2}]
          set lo $px0
          set hi $px1
        }
        # Lengthenings from a quarter pitch up to two pitches at either end, half a pitch first:
        # past a neighbour's corner by so much, the two run side by side rather than corner to
        # corner (a quarter pitch left them 1 nm past, r20).
        set pitch [$layer getPitch]
        foreach step {2 4 1 3 6 8} {
          set length [expr {$step * $pitch / 4}]
          foreach end {lo hi} {
            set from [expr {$end eq "lo" ? $lo + $width / 2 : $hi - $width / 2}]
            set to [expr {$end eq "lo" ? $lo + $width / 2 - $length : $hi - $width / 2 + $length}]
            begin_trial
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath $layer ROUTED
            if {$vertical} {
              $encoder addPoint $across $from
              $encoder addPoint $across $to
            } else {
              $encoder addPoint $from $across
              $encoder addPoint $to $across
            }
            $encoder end
            set now [mend_markers_count $window $work/trial.rpt]
            set whole_now -1
            if {$now == 0} {
              drt::check_drc -output_file $work/trial_whole.rpt
              set whole_now [llength [mend_markers_read $work/trial_whole.rpt]]
            }
            if {$now == 0 && $whole_now < $whole_before} {
              end_trial -keep
              file copy -force $work/trial_whole.rpt $report
              puts "mend_markers: $type on $layer_name at ($x0, $y0): $name lengthened by $length at its [expr {$end eq "lo" ? "lower" : "upper"}] end"
              dict set routed $name $net
              set done 1
              break
            }
            end_trial -undo
          }
          if {$done} {
            break
          }
        }
        if {$done} {
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {$done} {
      incr mended
    } else {
      lappend left $marker
    }
  }
  return [list $total $mended $left $routed]
}
