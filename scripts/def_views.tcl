foreach name {VIEW_DEF VIEW_LEFS VIEW_LIBS VIEW_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "def_views: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(VIEW_DEF) $::env(VIEW_LEFS) $::env(VIEW_LIBS)] {
  if {![file readable $path]} {
    puts "def_views: missing input $path"
    exit 1
  }
}

# LIBRARIES AND LAYOUT
# The Liberty views give write_verilog the bus ports of the macros and the partition.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
puts "def_views: [$block getName] from $::env(VIEW_DEF), [llength [$block getInsts]] instances"

# NETLIST
# Physical-only cells carry no logic and are left out of the netlist.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
file mkdir [file dirname $::env(VIEW_NETLIST)]
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# ESTIMATED PARASITICS
# Wires are estimated from the placement with the platform's layer values, so that timing before
# extraction still sees the long nets.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  source $::env(VIEW_RC)
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  puts "def_views: estimated parasitics in $::env(VIEW_SPEF)"
}
