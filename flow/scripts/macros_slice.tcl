set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

# HISTOGRAM SRAMS
# Sorted by name, the SRAMs come in lane order.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != 4} {
  utl::error FLW 901 "Expected four histogram SRAMs, found [llength $srams]."
}

# Two back-to-back pairs stand on the south edge, away from the pins on the north edge. The
# first of each pair keeps its pins on the west side (R0) and the second is mirrored (MY), so
# every pin edge faces a channel of logic.
set width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set pair_width [expr {2 * $width}]
set channel [expr {($core_width - 2 * $pair_width) / 3.0}]
set index 0
foreach inst $srams {
  set pair [expr {$index / 2}]
  set x [expr {$core_llx + ($pair + 1) * $channel + $pair * $pair_width}]
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width + ($index % 2) * $width}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  # place_macro lifts the SRAM until its M4 pins lie on tracks, or the router finds no access.
  place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation $orientation
  incr index
}
