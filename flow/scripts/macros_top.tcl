set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set halo $::env(RSU_MACRO_HALO)
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# SLICES
# Slice k takes its place by the index at the end of its name: 0 and 1 in the south row (R0),
# 2 and 3 in the north row, mirrored about x (MX), so that every slice's pins face the channel.
set slice_master [$db findMaster $::env(RSU_PARTITION)]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slices {}
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    lappend slices [list $index $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set east_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu) + 3 * $halo + $::env(RSU_EAST_LOGIC)}]
set west_x [snap [expr {$core_urx - $east_width - 2 * $slice_width - $::env(RSU_SLICE_GAP)}] $core_llx $site_width]
set south_y [snap [expr {$core_lly + $::env(RSU_BAND)}] $core_lly [expr {2 * $row_height}]]
set north_y [snap [expr {$south_y + $slice_height + $::env(RSU_CHANNEL)}] $core_lly [expr {2 * $row_height}]]
foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry index inst
  set column [expr {$index % 2}]
  set x [snap [expr {$west_x + $column * ($slice_width + $::env(RSU_SLICE_GAP))}] $core_llx $site_width]
  # place_macro shifts each block until its pins lie on tracks, or the router finds no access.
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
}

# STAGING SRAMS
# Each SRAM is known by what feeds its write data. A record SRAM is written from the record stream,
# and its lane is the one of the rec_data bit found, while the address SRAM is written from the
# slices' addresses.
proc write_source {inst} {
  set block [ord::get_db_block]
  set queue [list [[$inst findITerm {wdata_in[0]}] getNet]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^rec_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        return [list record [expr {$bit / 64}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq $::env(RSU_PARTITION)} {
        return [list address 0]
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && [[$input getMTerm] getName] ni {CLK SE SI}} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [list unknown 0]
}

# From north to south: lanes 0 and 1 beside the north band, the address SRAM at the channel, then
# lanes 2 and 3. Pins face east, towards the output register (MY).
set ranked {}
foreach inst $srams {
  lassign [write_source $inst] kind lane
  switch $kind {
    record {set rank [expr {$lane < 2 ? $lane : $lane + 1}]}
    address {set rank 2}
    default {set rank 9}
  }
  lappend ranked [list $rank [$inst getName] $inst]
  utl::info FLW 920 "Macros: [$inst getName] is written from the $kind path, lane $lane."
}
set ranked [lsort -index 0 -integer [lsort -index 1 -dictionary $ranked]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set spacing [expr {($core_height - [llength $srams] * $sram_height) / ([llength $srams] - 1)}]
set spacing [expr {min($spacing, 2 * $halo)}]
set column_height [expr {[llength $srams] * $sram_height + ([llength $srams] - 1) * $spacing}]
set top_y [expr {$core_lly + ($core_height + $column_height) / 2 - $sram_height}]
set x [snap [expr {$core_urx - $::env(RSU_EAST_LOGIC) - $halo - $sram_width}] $core_llx $site_width]
set index 0
foreach entry $ranked {
  set y [snap [expr {$top_y - $index * ($sram_height + $spacing)}] $core_lly $row_height]
  place_macro -macro_name [[lindex $entry 2] getName] -location [list $x $y] -orientation MY
  incr index
}
