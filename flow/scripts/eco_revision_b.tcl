# REVISION B ON THE ROUTED TOP
# Each change in ECO_CHANGES is sourced in order on revision A's final database. Only spare cells
# take logic, so no cell is added, moved or resized; the nets whose pins changed are routed again
# from M2 up, so M1 stays as it was.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
# Cells are known by their database handles, since a spare flop takes its register's name.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getMaster] [$inst getLocation]]
}

# CHANGES
set ::eco_touched [dict create]
set ::eco_record [dict create]
set ::eco_port_nets [dict create]
global_route -start_incremental
foreach change $::env(ECO_CHANGES) {
  source $::env(ECO_DIR)/$change.tcl
}

# RECORD
# One file for each change, a row for each spare taken: instance, master and the patch cell it
# stands for.
file mkdir $::env(ECO_RECORD_DIR)
set used 0
dict for {change rows} $::eco_record {
  set channel [open $::env(ECO_RECORD_DIR)/$change.tsv w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  incr used [llength $rows]
}

# FROZEN CELLS
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    utl::error ECO 30 "cell [$inst getName] was added"
  }
  lassign [dict get $before $inst] master location
  if {[$inst getMaster] ne $master || [$inst getLocation] ne $location} {
    utl::error ECO 31 "cell [$inst getName] was resized or moved"
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $before]} {
  utl::error ECO 32 "cells were removed"
}

# ROUTING
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_revision_b: $used spares used, [dict size $::eco_touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
