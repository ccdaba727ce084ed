# VIA-READY SPARE CELLS, AFTER DETAILED ROUTING
# The spare pins that stood on their landings (spare_landings.tcl) join their nets again, each
# with its cut, its landing and, on a tie net, the M2 piece to the router's wire. An output's net
# holds only its pin, so its cut and landing stand alone.
source [file join [file dirname [info script]] landing_pins.tcl]
lassign [landing_restore $::spare_stand_ins] joined apart
puts "spare_landings: [llength $::spare_stand_ins] spare pins back on their nets, $joined cuts joined at a point of the router's wire, $apart with none to join (outputs)"
set ::spare_stand_ins {}
