# The 160 MHz grade of the six-channel macro: bbc's outline, macros, pins
# and spare cells, with the layout settings that the grade's timing asks
# for (runs/bbc_160mhz.rst). The constraints (constraints/bbc_160mhz_func.sdc)
# come from the Makefile as FLOW_SDC.
set top bbc

# REGISTER CLONING
# A lane control register gets copies where its placed setup slack at Q is
# under 14% of the period, the share that 1.0 ns is of bbc's 7.142 ns.
set clone_local_slack 0.875

# CLOCK TREE
# 5% OCV acts on the part of each path's clock that launch and capture
# don't share, so the tree is kept short: the trunk may use sg13g2_buf_16,
# and the root, which the tree builder also puts at the root of every
# branch behind a clock gate, is one too. In a trial from the same
# placement this took the insertion delay at the registers from 2.19-2.60
# to 1.62-1.93 ns, and the gates' clock pins from 0.81-2.13 to
# 0.64-1.39 ns.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# REPAIR
# Sign-off's extraction read about 12% more capacitance than the flow's on
# the first trial's worst path, where a weak gate drove 150 fF at a 1.5 ns
# slew. Setup is repaired with 0.1 ns in hand, and the grade's constraints
# limit data transitions (set_max_transition).
set setup_margin 0.1

# RESET TREE
# The held tree of the reset's complement, which reaches the bank gates'
# enables across the die, had edges of up to 0.86 ns under a buf_4 at its
# second level and a buf_2 at its first. Both trees start one size up.
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# ROUTED MARGINS
# Each margin is at least the largest optimistic residual of any endpoint
# class between the flow's extraction and sign-off's, timed with the same
# Liberty on release 2.0's layout (runs/correlation.rst). Setup at slow:
# 0.105 ns on the register file's selects (0.136 in shift, where the
# paths keep over 1 ns). Hold: 0.013 ns at fast and 0.027 at slow. The
# pass with both corners keeps release 2.0's 0.05 ns (1,463 hold buffers
# at 0.1 in run r20c-g160 left the grade 1,558 um2 over its area goal).
set eco_setup_margin 0.11
set eco_hold_margin 0.05
set eco_fast_hold_margin 0.03

# SRAM CLOCKS
# The SRAM read is the grade's binding path: with the SRAM clock pins on
# the leaves of the tree they were clocked 0.09 to 0.19 ns after the
# registers that capture their reads (slow, OCV), and the read had 0.136 ns
# against 0.31 ns or more in the stage after it. Each SRAM clock pin hangs
# two buffers up the tree, where the fanout limit allows (flow/cts.tcl):
# in a trial from the same placement the SRAMs were clocked 0.20 to
# 0.26 ns ahead of their pin registers, one 0.02 ns behind where only one
# level was free, and the reads had 0.34 ns or more.
set cts_sram_clock_levels 2

# AREA BUDGET
# Placed cell area still to come after each stage, from release 2.0's
# layout: the clock tree with its repairs after placement, the antenna
# diodes, then the routed repair.
set area_growth {clone 52245 cts 79 route 79 eco 21 final 0}
