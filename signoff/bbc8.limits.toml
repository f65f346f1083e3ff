# Baseband converter, eight-channel derivative: flat hard macro in IHP SG13G2
# (four filter groups, twelve lanes, eight SRAMs).
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                       # twice the planned 33,000 at eight channels; the size check allows 1.5 times this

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

# Outline: release 1.2 fixed the die at 2,102.40 x 1,323.00 um (1.6:1 at 54%
# starting utilization of the eight-channel synthesis). Releases 1.3 and 1.3.1
# hold it, with the pins, so that they drop into a chip floorplan made for
# release 1.2.
[[goal]]
figure = "die_area_um2"
min = 2781200
max = 2781800

# Area and power: release 1.2 recovered placed standard-cell area by at
# least 10% and workload power by at least 5% against release 1.1; later
# releases, the spare cells included, stay within them.
[[goal]]
figure = "cell_area_um2"
max = 1389519

[[goal]]
figure = "power_mw"                 # typical-corner workload estimate
max = 143.6
