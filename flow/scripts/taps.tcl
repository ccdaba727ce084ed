set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# TAPS AND END CAPS
# Taps stand 25 um apart in each row, staggered between rows, which keeps every cell within
# about 13 um of a tap on both wells against the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The tap command can leave a short row beside a macro without a tap. Give every such row one at
# its west end, and drop a row too short to hold a tap and a cell.
set tap_width [$tap_master getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set xs [dict get $taps_by_row [$box yMin]]
  }
  set covered 0
  foreach x $xs {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  if {[$box dx] < 4 * $tap_width} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set name "TAP_SHORT_ROW_$added"
  set inst [odb::dbInst_create $block $tap_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::info FLW 902 "Short rows: $added taps added, $removed rows removed."
