# The tall outline keeps bbc's clocks, modes and port budgets, so these are
# bbc's func-mode constraints (constraints/bbc_func.sdc) line for line.

# CORE CLOCK
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# RING CLOCK
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# MODE
# Functional operation holds both test inputs low: scan muxes and the
# reset bypass of test mode are then out of every path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# OPERATING CONDITIONS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# SAMPLER INPUT
set_input_delay {*}$core_edge -max 3.2 [get_ports {smp_data[*] smp_valid smp_tick smp_diode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_data[*] smp_valid smp_tick smp_diode}]

# SIDEBAND OUTPUT
set_output_delay {*}$core_edge -max 2.9 [get_ports {sb_data[*] sb_valid sb_tick}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {sb_data[*] sb_valid sb_tick}]

# REGISTER RING
set_input_delay {*}$ring_edge -max 18.0 [get_ports {ring_din[*] ring_din_start}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_din[*] ring_din_start}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {ring_dout[*] ring_dout_start}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_dout[*] ring_dout_start}]

# SCAN PORTS
set_input_delay {*}$core_edge -max 3.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring_edge -max 18.0 [get_ports ring_scan_in]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_scan_in]
set_output_delay {*}$ring_edge -max 18.0 [get_ports ring_scan_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_scan_out]
set_input_delay {*}$core_edge -max 3.2 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]

# RESETS
# Both resets are asserted asynchronously and released through their own
# synchronizers, so the pins carry no clock. Bound the assertion path to one
# core period instead and leave its hold unchecked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING TO CORE CROSSINGS
# The request passes a two-flop synchronizer into clk_core. Address, write
# flag and data are held in clk_ring while the request is high and are taken
# in clk_core only on the accept that follows the synchronizer. Each path is
# bounded to one core period, with no hold check, instead of being timed
# against the unrelated ring clock.
set ring_to_core [get_pins {u_regs.u_request_sync.stage*/D u_regs.address*/D u_regs.write$*/D u_regs.data*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# CORE TO RING CROSSINGS
# Acknowledge and core-running pass two-flop synchronizers into clk_ring.
# The read word is held in clk_core from the acknowledge on and is taken in
# clk_ring only after the acknowledge's synchronizer. Bounded as above.
set core_to_ring [get_pins {u_ring.u_acknowledge_sync.stage*/D u_ring.u_running_sync.stage*/D u_ring.read_word*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
