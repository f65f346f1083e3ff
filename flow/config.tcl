# KIT
set kit_root     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master  RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_lef     $kit_root/sg13g2_sram/lef/$sram_master.lef
# Liberty files by corner, full paths, from the one release setting
set liberty_file [open flow/libraries.txt]
foreach line [split [read $liberty_file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set liberty([lindex $line 0]) [lrange $line 1 end]
}
close $liberty_file
set liberty_release [lindex $liberty(release) 0]
set liberty_root [string map [list {$PDK_ROOT} $::env(PDK_ROOT)] [lindex $liberty(root) 0]]
set corners {}
foreach corner {slow fast} {
  dict set corners $corner [lmap lib $liberty($corner) {string cat $liberty_root/ $lib}]
}
set typical_libs [lmap lib $liberty(typical) {string cat $liberty_root/ $lib}]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# FLOORPLAN
set site         CoreSite
set start_utilization 0.54
set core_aspect  1.6
set core_rows    300
set core_sites   3776
set core_margin  {11.34 11.34 11.52 11.52}
set sram_groups  3
set sram_west_share 0.45
set sram_channel 150.0
set sram_gap     2.0
# Rows stay 2.5 um clear of a macro's pin edges: the standard cells'
# NWell reaches 0.39 um past their row, the macro's PWell ends 0.225 um
# inside its edge, and NW.b1 asks for 1.8 um of PWell between them. The
# keep-out is given in the macro's own frame, its short ends first and its
# long edges second, and the floorplan turns it with the macro.
set sram_halo    {10.08 2.5}
# The macros stand in one column in R0 and MX, or turned in one row in R90
# and MXR90 (flow/floorplan.tcl).
set sram_arrangement column
set sram_name_regexp {g_group\[(\d+)\]\.u_group\.u_sram_([ab])}
set pin_sides {
  left   {smp_data[*] smp_valid smp_tick smp_diode clk_core rst_core_n}
  right  {sb_data[*] sb_valid sb_tick}
  top    {ring_din[*] ring_din_start ring_dout[*] ring_dout_start ring_scan_in ring_scan_out
          scan_in[*] scan_out[*] scan_en test_mode clk_ring rst_ring_n}
}
set pin_layer_hor Metal3
set pin_layer_ver Metal2

# POWER GRID
set rail_width    0.44
set tm1_width     2.2
set tm1_pitch     75.6
set tm1_offset    13.6
set m5_width      1.8
set m5_pitch      9.0
set m5_offset     2.0

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1}

# ROUTING AND FILL
set rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# PARASITICS
# Fitted by scripts/fit_parasitics.py to sign-off's extraction of release
# 1.4.1's bbc and grade layouts (runs/parasitics.rst). Sign-off extracts
# once and scales the capacitance by corner, and the flow does the same
# with the fitted scales. The estimates before routing keep the platform's
# one set of values: per-corner estimates cost 900 to 2,200 um2 of repair
# at placement, which the area room does not hold, and every path is
# repaired again on the extraction after routing.
set extraction_scale {slow 1.057 fast 0.830}
# The platform's estimate values put 0.002 into the technology's cut
# layers, which the extraction reads in ohms. The kit's resistances are
# put back before every extraction.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# SCAN
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains_core 8
# Synchronizer stages by instance name: the wrapper and the stage index.
set sync_regexp {^(.*_(?:sync|reset))\.stage\[(\d+)\]}
set max_chain_spread 4

# REGISTER CLONING
# Broadcast registers of the schedule whose loads spread wider than
# clone_reach, and lane control registers with clone_min_fanout loads or
# more and less than clone_local_slack of setup slack at their Q pin after
# the placement's repair, get one copy for each cluster of their loads.
set clone_broadcast_pattern {u_schedule.*}
set clone_local_pattern {g_group*}
set clone_reach      250.0
set clone_min_fanout 24
set clone_max_fanout 12
set clone_local_slack 1.0

# CLOCK TREE
# The root cell is also put at the root of every tree behind a bank gate,
# so it stays small; the trunk gets its larger buffers from the list.
# Leaf clusters span up to 100 um, so that the small banks behind their
# gates still fill a leaf of 8.
set cts_root_buffer sg13g2_buf_4
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.25
set setup_margin 0.0
set hold_margin 0.1
# The routed margins (eco_setup_margin, eco_hold_margin for the pass with
# both corners, eco_fast_hold_margin for the pass with the fast corner
# alone) are each level's own, set in its level file from the flow's
# residual against sign-off by endpoint class.

# SPARE CELLS
# One cluster on each tile of the grid, and control clusters at the
# register file with what a new control bit for every channel needs: a
# flop and a write multiplexer per channel, a readback select and a gate
# per channel. Clusters keep clear of the rows beside the SRAM pin edges
# and of the cells of the trial placement's worst setup paths.
set spare_mix {
  dff    sg13g2_sdfrbpq_1
  mux    sg13g2_mux2_1
  xor    sg13g2_xor2_1
  aoi    sg13g2_a21oi_1
  nand   sg13g2_nand2_1
  nor    sg13g2_nor2_1
  and    sg13g2_and2_1
  or     sg13g2_or2_1
  inv_0  sg13g2_inv_1
  inv_1  sg13g2_inv_1
  buf    sg13g2_buf_4
  delay  sg13g2_dlygate4sd3_1
  diode  sg13g2_antennanp
}
set spare_control_mix {
  dff_0  sg13g2_sdfrbpq_1
  dff_1  sg13g2_sdfrbpq_1
  mux_0  sg13g2_mux2_1
  mux_1  sg13g2_mux2_1
  mux_2  sg13g2_mux2_1
  xor    sg13g2_xor2_1
  aoi    sg13g2_a21oi_1
  nand   sg13g2_nand2_1
  nor    sg13g2_nor2_1
  and    sg13g2_and2_1
  or     sg13g2_or2_1
  inv_0  sg13g2_inv_1
  inv_1  sg13g2_inv_1
  buf    sg13g2_buf_4
  delay  sg13g2_dlygate4sd3_1
  diode  sg13g2_antennanp
}
set spare_grid {8 5}
set spare_control_clusters 4
set spare_register_file {u_regs.*}
set spare_reset_reference {u_regs.core_running*}
set spare_pin_keepout 30.0
set spare_in_channels 1
set spare_spacing 0.0
set spare_worst_paths 10
set spare_path_margin 20.0

# PLACEMENT
set tie_fanout 8
# A tie cell stands within five rows (Manhattan, pin to pin) of each
# standard-cell load. Loads share a tie within three rows of their group's
# middle, since later repairs move loads and legalization moves the tie
# (with four rows, 157 loads at bbc ended beyond five). The routed repair
# gives a load left beyond five rows a tie of its own.
set tie_reach [expr {5 * 3.78}]
set tie_group_reach [expr {3 * 3.78}]
# A tie of SRAM pins stands at the middle of its group, and its farthest
# pin may be half the group's span away plus this step from the pin edge
# into the rows. The rows beside the pin edges are packed with the pin
# registers, and legalization put a tie 22.3 um from its pins on bbc8.
set tie_macro_step [expr {10 * 3.78}]
set place_density 0.62
set place_options {}
# The synchronized core reset gets its own tree of equal depth, with the
# synchronizer at the centroid of the flops. Liberty limits every net to a
# fanout of 8. The bank gates' enables take the reset's complement, and in
# shift mode the pin reaches them and every reset pin within 7.0 ns.
set reset_tree rst_core_n
set reset_fanout 8
set reset_leaf_fanout 6
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_top_inverter sg13g2_inv_16
set reset_repeater sg13g2_buf_8
set reset_repeater_pitch 350.0
set max_placed_utilization 70.0

# LEVEL
# Every level has a file of its own for what differs from the settings
# above: the eight-channel derivative its outline and macro column, the
# grade its timing settings, bbc its clock tree. A change meant for one
# level goes there, so the other levels' layouts stay as they are.
set top bbc
if {[info exists ::env(LEVEL)]} {
  source flow/$::env(LEVEL).tcl
}
