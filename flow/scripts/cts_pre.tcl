# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5, and
# M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of
# the registers. Their clock pins leave the clock net here, and cts_post.tcl hangs them on the
# register tree once it is built.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ([info exists ::env(RSU_PARTITION)] && [$master getName] eq $::env(RSU_PARTITION))} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::detached_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "Clock tree: [llength $::detached_clock_pins] SRAM clock pins taken off their clock nets."
