# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 over the top's own area, and M7 straps over the whole
# die. The cluster grid feeds the M7 straps, which carry the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 at the default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO MASTERS
set slice_masters {}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {$name eq $::env(RSU_PARTITION)} {
    set slice_masters [lsort -unique [concat $slice_masters $name]]
  } else {
    set sram_masters [lsort -unique [concat $sram_masters $name]]
  }
}

# SLICE GRID
# The core's M7 straps cross every slice, and this grid adds only their vias onto its M6 supply pins.
# Straps of its own would stand apart from the core's and leave the slice cut off.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_masters \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM GRID
# As in the slice: M5 straps on the SRAM's M4 supply bars, three of each rail, joined to the core's
# M6 straps and through them to M7.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
