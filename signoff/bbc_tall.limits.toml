# Baseband converter, six channels in a tall outline, flat hard macro in IHP SG13G2.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                       # twice the planned 33,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

[timing]
max_delay_ns = 7.0                  # crossings and asynchronous inputs settle within one core period

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142                   # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0                    # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

# Port budgets
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.2]               # sampler, west edge

[[timing.port]]
name = ["sb_*"]
modes = ["func"]
output_ns = [0.0, 2.9]              # sideband output, east edge

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]              # register ring, north edge
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]               # other ports at the core budgets
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]              # scan shift at 25 MHz
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_frame_cycles"       # cycles between output words in the workload run
min = 32
max = 32

[[goal]]
figure = "bench_max_latency_cycles" # sampler-to-output latency, every channel and run
max = 650

[[goal]]
figure = "bench_max_latency_spread_cycles"  # latency difference between channels
max = 0

# Outline: bbc's die turned a quarter, 1,156.68 x 1,835.52 um (the height
# 1.587 times the width, 54% starting utilization of the six-channel
# synthesis), so that the macro fits a slot taller than wide.
[[goal]]
figure = "die_area_um2"
min = 2122800
max = 2123400

[[goal]]
figure = "die_width_um"
min = 1156.6
max = 1156.8

[[goal]]
figure = "die_height_um"
min = 1835.4
max = 1835.6

# Area and power: bbc's goals, since the RTL and the clock are the same.
[[goal]]
figure = "cell_area_um2"
max = 1063060

[[goal]]
figure = "power_mw"                 # typical-corner workload estimate
max = 111.8
