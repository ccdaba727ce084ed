# The hole's gate sits on sc_valid's path to the port, which has about a third of the cycle.
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 450 [get_ports {beat_accepted_n sc_valid}]
set_output_delay -clock clk 400 [get_ports port_valid]
