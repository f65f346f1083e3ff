# Baseband converter, six channels, 160 MHz speed grade: flat hard macro in
# IHP SG13G2, a drop-in replacement for the 140 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                       # twice the planned 33,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

[timing]
max_delay_ns = 6.0                  # crossings and asynchronous inputs settle within one core period (6.25 ns)

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.25                    # 160 MHz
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
input_ns = [0.0, 3.2]               # sampler, west edge; the chip's wires are no shorter at 160 MHz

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

# Outline: the die of release 1.2's six-channel macro, 1,835.52 x 1,156.68 um,
# with its pins, so that the speed grade drops into the same chip floorplan.
[[goal]]
figure = "die_area_um2"
min = 2122800
max = 2123400

# Area and power of the grade: placed standard-cell area at most 5% above
# the 140 MHz macro's goal (1,063,060 um2), and workload power at most that
# macro's goal scaled with the clock (111.8 mW x 7.142 / 6.25).
[[goal]]
figure = "cell_area_um2"
max = 1116000

[[goal]]
figure = "power_mw"                 # typical-corner workload estimate
max = 127.8
