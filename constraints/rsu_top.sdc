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

# CLOCKS
set core_period [expr {$shift ? 10000 : $functional_period}]
set register_period [expr {$shift ? 10000 : 5000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [get_ports -filter "direction == output" {sc_* reg_*}]
set_load 10 [get_ports -filter "direction == output" {rec_* rd_* scan_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# SCATTER PORT
# The crossbar and the load unit run on clk, so their budgets are shares of its period: 65.0% at
# the scatter port and 44.5% on the record stream and read request, rounded up to the ps.
set scatter_budget [expr {int(ceil(0.650 * $functional_period))}]
set stream_budget [expr {int(ceil(0.445 * $functional_period))}]
set scatter_inputs [get_ports sc_ready]
set scatter_outputs [get_ports -filter "direction == output" sc_*]
set_input_delay {*}$core -max $scatter_budget $scatter_inputs
set_input_delay {*}$core -min 0 $scatter_inputs
set_output_delay {*}$core -max $scatter_budget $scatter_outputs
set_output_delay {*}$core -min 0 $scatter_outputs

# RECORD STREAM AND READ REQUEST
set stream_inputs [get_ports {rec_valid rec_data* rd_ready}]
set stream_outputs [get_ports {rec_ready rd_valid rd_addr*}]
set_input_delay {*}$core -max $stream_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# REGISTER PORT
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN
# Chain 7 holds the clk_reg flops of the register port, because the stitcher gives clk its chains
# first, so its two ports are timed on clk_reg.
set scan_budget [expr {$shift ? 3000 : 100}]
set register_scan_input [get_ports {scan_in[7]}]
set register_scan_output [get_ports {scan_out[7]}]
set core_scan_inputs [delete_from_list [get_ports scan_in*] $register_scan_input]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $register_scan_output]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max $scan_budget $register_scan_input
set_input_delay {*}$register -min 0 $register_scan_input
set_output_delay {*}$register -max $scan_budget $register_scan_output
set_output_delay {*}$register -min 0 $register_scan_output

# RESETS
# The input delays give the timer a start point on each reset pin. The bounds below replace the
# setup checks they would otherwise make.
set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 100 [get_ports rst_reg_n]
set_input_delay {*}$register -min 0 [get_ports rst_reg_n]
# Both resets are asynchronous at the pin and feed only two-flop synchronizers. Bound the wire to
# the first stage to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# A first synchronizer stage may capture either value, so hold from the reset pins is not checked.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# REGISTER PORT CROSSING
# Found at any level, so that flat and hierarchical netlists both match.
set request_held [get_cells -hierarchical {*core_request* *request_addr* *request_write* *request_wdata*}]
set response_held [get_cells -hierarchical {*core_ack* *core_rdata*}]
# The request level crosses into clk through a synchronizer, and address, direction and write
# data stay in their clk_reg flops until the acknowledge returns. One core period keeps the held
# word well ahead of the level, which then takes two more core edges to pass the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $request_held -to [get_clocks clk]
# The core samples the held request only after the synchronized level, so hold is not checked.
set_false_path -hold -from $request_held -to [get_clocks clk]
# The acknowledge level crosses back through a synchronizer, and the read data stays in its clk
# flops while the acknowledge is high. The same bound keeps the data ahead of the level.
set_max_delay $core_period -ignore_clock_latency -from $response_held -to [get_clocks clk_reg]
# The register side captures the read data only after the synchronized acknowledge, so hold is
# not checked.
set_false_path -hold -from $response_held -to [get_clocks clk_reg]
