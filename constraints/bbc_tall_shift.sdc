# The tall outline keeps bbc's clocks, modes and port budgets, so these are
# bbc's shift-mode constraints (constraints/bbc_shift.sdc) line for line.

# CLOCKS
# Scan shift runs both clocks at 40 ns.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# MODE
# Shift holds scan_en high, which opens every channel clock gate and puts the
# scan data input in front of every flop. test_mode high makes each
# synchronized reset follow its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS
set core_inputs [get_ports {smp_data[*] smp_valid smp_tick smp_diode scan_in[*]}]
set core_outputs [get_ports {sb_data[*] sb_valid sb_tick scan_out[*]}]
set_input_delay {*}$core_edge -max 18.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 18.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_din[*] ring_din_start ring_scan_in}]
set ring_outputs [get_ports {ring_dout[*] ring_dout_start ring_scan_out}]
set_input_delay {*}$ring_edge -max 18.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 18.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# RESETS
# As in functional mode, the resets are asynchronous at the pins. Bound the
# path to one core period and leave its hold unchecked.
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
