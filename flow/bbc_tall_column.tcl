# The floorplan trial's other candidate in the tall outline: bbc's column of
# upright macros, 784.48 um wide, slightly west of the centre, with the
# level's pins and spare grid. Run with FLOW_LEVEL=bbc_tall_column.
source flow/bbc_tall.tcl
set sram_arrangement column
set sram_channel 150.0
set sram_gap     2.0
set sram_west_share 0.45
set limits_level bbc_tall
