set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc lanes {pattern width first last} {
  set names {}
  foreach name [ports $pattern] {
    if {[regexp {\[([0-9]+)\]$} $name -> bit] && $bit / $width >= $first && $bit / $width <= $last} {
      lappend names $name
    }
  }
  return $names
}

# The west band ends where the first slice column starts.
set west_band 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RSU_PARTITION)} {
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {!$west_band || $x < $west_band} {
      set west_band $x
    }
  }
}

# RECORD STREAM AND READ REQUEST
# West edge. Lanes 0 and 1 of the records run along the north band and lanes 2 and 3 along the
# south band, so their pins take the matching half of the edge.
set_io_pin_constraint -pin_names [lanes rec_data* 64 0 1] -region left:$middle-$die_height
set_io_pin_constraint -pin_names [lanes rec_data* 64 2 3] -region left:0-$middle
# A grade may keep the record handshake pins within RSU_HANDSHAKE_SPAN um of the channel's height,
# where their logic crosses to the east.
set stream_controls [concat [ports rec_valid] [ports rec_ready]]
if {[info exists ::env(RSU_HANDSHAKE_SPAN)]} {
  set south_top 0
  set north_bottom $die_height
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(RSU_PARTITION)} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $middle} {
      set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
  }
  set channel_middle [expr {($south_top + $north_bottom) / 2}]
  set_io_pin_constraint -pin_names $stream_controls -region \
    left:[expr {$channel_middle - $::env(RSU_HANDSHAKE_SPAN)}]-[expr {$channel_middle + $::env(RSU_HANDSHAKE_SPAN)}]
  set stream_controls {}
}
set_io_pin_constraint -pin_names [concat $stream_controls [ports rd_*] [ports clk] [ports rst_n]] \
  -region left:*

# SCATTER PORT
# East edge, each lane beside its record SRAM.
set_io_pin_constraint -pin_names [concat [lanes sc_data* 64 0 1] [lanes sc_addr* 16 0 1]] \
  -region right:$middle-$die_height
set_io_pin_constraint -pin_names [concat [lanes sc_data* 64 2 3] [lanes sc_addr* 16 2 3]] \
  -region right:0-$middle
set_io_pin_constraint -pin_names [concat [ports sc_valid] [ports sc_ready] [ports sc_strb*]] -region right:*

# REGISTER PORT
# South edge under the west band, where the register logic sits at the band's south end. The pins
# stop a keep-out short of the first slice column.
set west_end [expr {$west_band - $::env(RSU_MACRO_HALO)}]
set_io_pin_constraint -pin_names [concat [ports reg_*] [ports clk_reg] [ports rst_reg_n]] \
  -region bottom:0-$west_end

# SCAN
set_io_pin_constraint -pin_names [ports scan_*] -region top:*
