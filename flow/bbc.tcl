set top bbc

# AREA BUDGET
# Placed cell area still to come after each stage, from release 2.0's
# layout: the clock tree with its repairs after placement, the antenna
# diodes, then the routed repair.
set area_growth {clone 52723 cts 2929 route 2918 eco 15 final 0}

# CLOCK TREE
# Release 2.0's tree gave 0.433 ns of register skew at slow on its own
# extraction, over the 0.40 ns aim: the tree builder left 0.28 ns at the
# clock tree and routing added the rest. The branches behind the large bank
# gates beside the SRAM groups came latest, those behind the register
# file's small gates earliest. With a limit of 0.15 ns the tree builder
# kept 0.156 ns and the routed tree 0.311 ns (run skew1-bbc), for 200 um2
# more tree and 0.2 ns less setup after routing.
set cts_max_skew 0.15

# ROUTED MARGINS
# Each margin is the largest optimistic residual of any endpoint class
# between the flow's extraction and sign-off's, timed with the same
# Liberty on release 2.0's layout (runs/correlation.rst), rounded up.
# The flow repairs one session with the scan enable free, so the setup
# margin serves both modes; shift paths keep over 1 ns at sign-off.
# Setup at slow: 0.246 ns on the register file's selects and 0.231 on the
# clock gate enables, long nets whose capacitance the fitted scale reads
# about 6% low. Hold: 0.007 ns at fast, 0.021 at slow.
set eco_setup_margin 0.25
set eco_hold_margin 0.03
set eco_fast_hold_margin 0.03
