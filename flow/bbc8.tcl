set top bbc8

# FLOORPLAN
# 1.6:1 at 54% starting utilization of the eight-channel synthesis
# (1,459,244 um2 of cells and macros).
set core_rows    344
set core_sites   4332
set sram_groups  4
set sram_west_share 0.45
set sram_channel 170.0

# PLACEMENT
# Global routing of the first placement overflowed inside the west halves
# of the channels, so the placer also spreads for routability.
set place_options -routability_driven

# ROUTING LAYERS
# With the placer spreading for routability, global routing still found
# tracks short inside the channels' west halves. Metal3 keeps a smaller
# reserve than at six channels.
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}

# SPARE CELLS
# Nine by six tiles keep every register within about 260 um of a cluster,
# and five control clusters serve eight channels. Two rows of grid points
# fall on the macros of groups 0 and 3 and moved into the same channels,
# six clusters in each, which lengthened the gated trees of the pin
# registers there (skew 0.56 ns against 0.38 ns). A moved point now keeps
# 150 um from the clusters already placed.
set spare_grid {9 6}
set spare_control_clusters 5
set spare_spacing 150.0

# AREA BUDGET
# Placed cell area still to come after each stage, from release 2.0's
# layout: the clock tree with its repairs after placement, the antenna
# diodes, then the routed repair.
set area_growth {clone 72582 cts 3155 route 3144 eco 7 final 0}

# ROUTED MARGINS
# Each margin is the largest optimistic residual of any endpoint class
# between the flow's extraction and sign-off's, timed with the same
# Liberty on release 2.0's layout (runs/correlation.rst), rounded up.
# The flow repairs one session with the scan enable free, so the setup
# margin serves both modes; shift paths keep over 1 ns at sign-off.
# Setup at slow: 0.219 ns on the group logic's long nets. Hold: 0.011 ns
# at fast and 0.024 at slow, on the reads after the SRAMs.
set eco_setup_margin 0.22
set eco_hold_margin 0.03
set eco_fast_hold_margin 0.03
