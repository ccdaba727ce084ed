# HAND-OFF CONSTRAINTS OF ONE MODE
# The mode and the register that the port budgets count from are resolved here, on the routed
# layout at the slow and fast corners, so that the SDC written reads without the sign-off helper.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set stem [file join $::env(HANDOFF_OUT) $::env(HANDOFF_LEVEL)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_$corner.spef
}

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set path ${stem}_$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $path

# The writer names the first corner's library on every driving cell, which would tie a user's
# fast-corner run to the slow library, so that name is taken out.
set channel [open $path]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
set channel [open $path w]
puts -nonewline $channel $text
close $channel
