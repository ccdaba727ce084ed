# HAND-OFF VIEWS OF ONE CORNER
# The routed DEF is read with the corner's libraries alone. Its extracted wires are written as
# the corner's SPEF and then time the Liberty view, so the view and the SPEF agree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set stem [file join $::env(HANDOFF_OUT) $::env(HANDOFF_LEVEL)]

# EXTRACTION
# The kit's rules hold a single model, so every corner extracts model 0 and the three SPEF files
# carry the same wires.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# TIMING VIEW
# The constraints carry no driving cells, which the view would otherwise add to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -scene $corner ${stem}_$corner.lib

# The abstract is the same at every corner, so only the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
