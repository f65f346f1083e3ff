set top bbc_tall

# FLOORPLAN
# bbc's die turned a quarter: 1,156.68 x 1,835.52 um. The core of 2,361
# sites by 479 rows keeps margins of whole sites and rows, so that the
# cells stay on the tracks, which are laid from the die origin.
set core_aspect  [expr {1133.28 / 1810.62}]
set core_rows    479
set core_sites   2361
set core_margin  {11.34 13.56 11.52 11.88}

# SRAM ROW
# The six macros are turned and stand in one row across the middle of the
# core (flow/floorplan.tcl). A channel of 155 um between the macros leaves
# 150 um of rows between the keep-outs, as bbc's column does. A macro and
# the one back to back with it stand 2.36 um apart, which keeps every
# macro on the site grid.
set sram_arrangement row
set sram_channel 155.0
set sram_gap     2.36

# PINS
# Each group is centred on its place along its edge, with its pins in the
# order given at the pitch given. The sampler pins stand in the middle of
# the west edge beside the input capture, clk_core and rst_core_n beside
# them level with the row, the sideband output in the middle of the east
# edge. On the north edge the ring pins stand above the ring node in the
# north band's west part, the scan inputs spread over the width for the
# chains' starts, and the scan outputs, scan_en and test_mode in the middle.
set pin_groups {
  left  Metal3 917.76 0.84  {smp_data[*] smp_valid smp_tick smp_diode}
  left  Metal3 872.34 0.84  {clk_core}
  left  Metal3 963.18 0.84  {rst_core_n}
  right Metal3 917.76 1.68  {sb_data[*] sb_valid sb_tick}
  top   Metal2 180.0  0.96  {ring_din[*] ring_din_start clk_ring rst_ring_n ring_dout[*] ring_dout_start ring_scan_in ring_scan_out}
  top   Metal2 578.4  140.16 {scan_in[*]}
  top   Metal2 578.4  0.96  {scan_out[*] scan_en test_mode}
}

# SPARE CELLS
# Five by eight tiles of about 227 um, as bbc's eight by five, and its four
# control clusters. A moved grid point keeps 150 um from the clusters
# already placed.
set spare_grid {5 8}
set spare_spacing 150.0

# CLOCK TREE
# bbc's limit, which brought its register skew within 0.40 ns.
set cts_max_skew 0.15

# AREA BUDGET
# Placed cell area still to come after each stage, from the level's first
# routed layout (run tall-1): the clock tree with its repairs after
# placement, the antenna diodes, then the routed repair.
set area_growth {clone 47653 cts 1431 route 1426 eco 0 final 0}

# ROUTED MARGINS
# Each margin is the largest optimistic residual of any endpoint class
# between the flow's extraction and sign-off's on the level's first routed
# layout (run cor-tall), rounded up. Setup at slow: 0.153 ns on the
# register file's selects in func, 0.152 in shift. Hold: 0.003 ns at fast
# and 0.015 at slow; both hold margins stay at 0.03 ns, as at the other
# levels.
set eco_setup_margin 0.16
set eco_hold_margin 0.03
set eco_fast_hold_margin 0.03
