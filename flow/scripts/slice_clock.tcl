# SLICE CLOCK ARRIVAL
# One corner a session: the number of the routed slice's registers on clk and the mean latency of
# their clock pins from the slice's clock port, with the tree and extracted wires, the port's
# arrival set to 0. The top's hold ECO adds it to each slice's clock pin to place the registers of
# the whole unit, as flat timing sees them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(RSU_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
# {corner {pin ps}} from the helper that the constraints source for their port budgets.
set sinks [::clock_arrival::sinks clk]
if {![dict exists $sinks $corner]} {
  utl::error FLW 950 "Slice clock: no register latency on clk at corner $corner."
}
set pins [dict get $sinks $corner]
set mean [::clock_arrival::mean $pins]
set out $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt
set channel [open $out w]
puts $channel [format "%s %d %.4f" $corner [dict size $pins] $mean]
close $channel
puts [format "slice_clock: %s, %d registers on clk, mean latency %.1f ps" $corner [dict size $pins] $mean]
