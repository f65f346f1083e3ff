source constraints/bbc_func.sdc

# SYNTHESIS MARGIN
# Synthesis builds every adder only as fast as its own wire estimate needs,
# which leaves no room for the placed wires. Take 10% of the core period
# (0.714 ns) off every core path here, as extra setup uncertainty, so that
# placement and repair start with margin. Only synthesis reads this file.
set_clock_uncertainty -setup 0.914 [get_clocks clk_core]
