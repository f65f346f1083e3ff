# Level: toy_grade
# Mode: func
# Liberty: kit tree, release 0.1.4
# Source: view check case
current_design toy
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {din[*]}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[*]}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {bypass_in}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {test_mode}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [list [get_ports {dout[0]}]\
    [get_ports {dout[1]}]\
    [get_ports {bypass_out}]]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 5.0000
set_false_path -hold\
    -from [get_ports {rst_n}]
set_load -pin_load 0.0200 [get_ports {dout[0]}]
set_case_analysis 0 [get_ports {test_mode}]
