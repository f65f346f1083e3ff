create_clock -name clk -period 7.1 [get_ports clk]
set_input_transition 0.1 [all_inputs]

# PORTS
set_input_delay 1.0 -clock clk [get_ports {data_in rst_n}]
set_output_delay 1.0 -clock clk [get_ports data_out]
set_load 0.005 [get_ports data_out]
