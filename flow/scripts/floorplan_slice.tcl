set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(RSU_UTILIZATION)
set aspect $::env(RSU_ASPECT)
set halo $::env(RSU_MACRO_HALO)
set margin $::env(RSU_CORE_MARGIN)

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set macro_widths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    # Each macro stands on the south edge, so its keep-out counts on three sides.
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + $halo)}]
    lappend macro_widths $width
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# OUTLINE
# The cells fill the core at the starting utilization and the macros add their own footprint.
set core_area [expr {$cell_area / $utilization + $macro_area}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}
set x_step [expr {8 * $site_width}]
set y_step [expr {2 * $row_height}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_height [expr {ceil($core_height / $y_step) * $y_step}]
set core_width [expr {ceil($core_area / $core_height / $x_step) * $x_step}]

# The SRAMs stand in back-to-back pairs, and each of the three channels beside them must hold rows
# long enough to get taps.
set pair_width 0.0
foreach width $macro_widths {
  set pair_width [expr {$pair_width + $width}]
}
set least_width [expr {$pair_width + 3 * (14.0 + 2 * $halo)}]
if {$core_width < $least_width} {
  set core_width [expr {ceil($least_width / $x_step) * $x_step}]
  set core_height [expr {ceil($core_area / $core_width / $y_step) * $y_step}]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2 at %.0f%%, %d macros %.1f um2 with keep-outs, core %.3f x %.3f um" \
  $cell_area [expr {100 * $utilization}] [llength $macro_widths] $macro_area $core_width $core_height]
