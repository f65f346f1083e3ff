source constraints/bbc_func.sdc

# A clock-path limit below the tree's edges, which the clock report must
# reject at every pin above it.
set_max_transition 0.2 -clock_path [get_clocks clk_core]
