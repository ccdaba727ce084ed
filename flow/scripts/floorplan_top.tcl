set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(RSU_MACRO_HALO)
set margin $::env(RSU_CORE_MARGIN)
set channel $::env(RSU_CHANNEL)
set band $::env(RSU_BAND)
set gap $::env(RSU_SLICE_GAP)

# SLICES AND SRAMS
set slice [$db findMaster $::env(RSU_PARTITION)]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set slices 0
set srams 0
set sram_width 0.0
set sram_height 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $slice} {
    incr slices
  } elseif {[$master isBlock]} {
    incr srams
    set sram_width [expr {[$master getWidth] / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
if {$slices != 4} {
  utl::error FLW 918 "Floorplan: expected four $::env(RSU_PARTITION) instances, found $slices."
}

# HEIGHT
# Two slice rows, the channel between them and a record-lane band outside each row. The SRAM
# column at the east edge must fit too.
set y_step 0.54
set core_height [expr {2 * $slice_height + $channel + 2 * $band}]
set column_height [expr {$srams * $sram_height + ($srams - 1) * $y_step}]
set core_height [expr {max($core_height, $column_height)}]
set core_height [expr {ceil($core_height / $y_step) * $y_step}]
set die_height [expr {$core_height + 2 * $margin}]

# WIDTH
# The die is RSU_ASPECT times as wide as high. East of the slices stand the SRAM column, two
# keep-outs from them, and a strip for the output register. The rest is the west band for the
# input logic.
set x_step 0.432
set die_width [expr {ceil($::env(RSU_ASPECT) * $die_height / $x_step) * $x_step}]
set core_width [expr {$die_width - 2 * $margin}]
set east_width [expr {$sram_width + 3 * $halo + $::env(RSU_EAST_LOGIC)}]
set west_width [expr {$core_width - 2 * $slice_width - $gap - $east_width}]
set blocked [expr {4 * ($slice_width + 2 * $halo) * ($slice_height + 2 * $halo)
  + $srams * ($sram_width + 2 * $halo) * ($sram_height + $halo)}]
set free [expr {$core_width * $core_height - $blocked}]

# A netlist too large for the bands widens the west band, and the die with it.
if {$cell_area / $free > $::env(RSU_UTILIZATION_MAX)} {
  set extra [expr {$cell_area / $::env(RSU_UTILIZATION_MAX) - $free}]
  set grow [expr {ceil($extra / $core_height / $x_step) * $x_step}]
  set die_width [expr {$die_width + $grow}]
  set core_width [expr {$core_width + $grow}]
  set west_width [expr {$west_width + $grow}]
  set free [expr {$free + $grow * $core_height}]
}
if {$west_width < 10.0} {
  utl::error FLW 919 "Floorplan: the west band would be only [format %.1f $west_width] um wide."
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: slices %.3f x %.3f um, die %.3f x %.3f um (%.2f:1), west band %.1f um, east band %.1f um" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}] $west_width $east_width]
puts [format "Floorplan: cells %.1f um2 in %.1f um2 outside the macros and keep-outs (%.0f%%)" \
  $cell_area $free [expr {100 * $cell_area / $free}]]
