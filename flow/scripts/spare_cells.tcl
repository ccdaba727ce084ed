# CELLS
# Spares take the platform's first flavour, the one of the taps.
regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> ::spare_flavour
proc master {name {flavour ""}} {
  if {$flavour eq ""} {
    set flavour $::spare_flavour
  }
  set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
  if {$found eq "NULL"} {
    utl::error FLW 915 "Spares: no master ${name}_ASAP7_75t_$flavour."
  }
  return $found
}
proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

proc group_area {cells {flavour ""}} {
  set area 0.0
  foreach {name count} $cells {
    set area [expr {$area + $count * [cell_area [master $name $flavour]]}]
  }
  return $area
}

# Makes one group at {x y} in microns: flops, gates and two tie cells, one for the flop clocks and
# one for every other input. Gates and ties are dont_touch, flops are not, since the tree builder
# stops at a dont_touch flop.
proc make_group {prefix cells x y {flavour ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
  set made {}
  foreach kind {data clock} {
    set tie [odb::dbInst_create $block [master TIELOx1] "${prefix}_tie_$kind"]
    set net [odb::dbNet_create $block "${prefix}_low_$kind"]
    [$tie findITerm L] connect $net
    set low($kind) $net
    lappend made $tie
  }
  foreach {name count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master $name $flavour] "${prefix}_[string tolower $name]_$index"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $low(clock)
        } else {
          $iterm connect $low(data)
        }
      }
      lappend made $inst
    }
  }
  foreach inst $made {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach kind {data clock} {
    $low($kind) setDoNotTouch 1
  }
  return $made
}
