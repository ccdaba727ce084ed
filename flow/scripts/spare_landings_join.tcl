# VIA-READY SPARE CELLS, AFTER DETAILED ROUTING
# The tied spare inputs that stood on their landings (spare_landings.tcl) join their tie nets
# again, each with its cut, its landing and the M2 piece to the router's wire.
source [file join [file dirname [info script]] landing_pins.tcl]
lassign [landing_restore $::spare_stand_ins] joined apart
puts "spare_landings: [llength $::spare_stand_ins] tied spare pins back on their nets, $joined cuts joined at a point of the router's wire, $apart by the landing's shape alone"
set ::spare_stand_ins {}
