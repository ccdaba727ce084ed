# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5, and
# M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM port has a clock gate of its own. The tree builder would balance the gate's clock pin
# with the registers' and clock the SRAM one gate delay after them. The gates leave the clock net
# here, and cts_post.tcl hangs each on the register tree once it is built, at the level that puts
# the SRAM edge nearest the mean register arrival.
set ::detached_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ([info exists ::env(RSU_PARTITION)] && [$master getName] eq $::env(RSU_PARTITION))} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set sram_iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$sram_iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      utl::error FLW 924 "Clock tree: [$inst getName] pin [get_property $pin lib_pin_name] is not driven by a clock gate."
    }
    set clock_iterm [$gate findITerm CLK]
    lappend ::detached_clock_gates [list $clock_iterm [[$clock_iterm getNet] getName] $sram_iterm]
    $clock_iterm disconnect
  }
}
utl::info FLW 921 "Clock tree: [llength $::detached_clock_gates] SRAM clock gates taken off the clock net."
