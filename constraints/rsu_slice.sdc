# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# GRADE
# The core period in ps. The 1.12 GHz grade sets RSU_CORE_PERIOD_PS to 893.
set functional_period 943
if {[info exists ::RSU_CORE_PERIOD_PS] && $::RSU_CORE_PERIOD_PS ne ""} {
    set functional_period $::RSU_CORE_PERIOD_PS
} elseif {[info exists ::env(RSU_CORE_PERIOD_PS)] && $::env(RSU_CORE_PERIOD_PS) ne ""} {
    set functional_period $::env(RSU_CORE_PERIOD_PS)
}

# CLOCK
set core_period [expr {$shift ? 10000 : $functional_period}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# CASE ANALYSIS
# Shift holds scan_en high and functional operation holds it low, so each mode times its own
# paths only.
set_case_analysis $shift [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS set, because a view would count the clock
# driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PARTITION BOUNDARY
# Both sides are registered. The top keeps 300 ps on each side for its flop and the channel wire.
set boundary_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in*}]]
set boundary_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$core -max 300 $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs
set_output_delay {*}$core -max 300 $boundary_outputs
set_output_delay {*}$core -min 0 $boundary_outputs

# SCAN
# The chains run straight to the top's scan ports, which have 3000 ps outside while shifting.
set scan_budget [expr {$shift ? 3300 : 300}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
