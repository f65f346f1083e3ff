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

# The synchronized core reset gets its own tree of equal depth, with the
# synchronizer at the centroid of the flops. Liberty limits every net to a
# fanout of 8.
set reset_tree rst_core_n
set reset_fanout 8
set reset_leaf_fanout 6
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_top_inverter sg13g2_inv_16
set reset_repeater sg13g2_buf_8
set reset_repeater_pitch 350.0

# ROUTING LAYERS
# With the placer spreading for routability, global routing still found
# tracks short inside the channels' west halves. Metal3 keeps a smaller
# reserve than at six channels.
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
