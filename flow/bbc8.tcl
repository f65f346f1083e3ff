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
