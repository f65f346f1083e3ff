set top bbc

# AREA BUDGET
# Placed cell area still to come after each stage, from release 2.0's
# layout: the clock tree with its repairs after placement, the antenna
# diodes, then the routed repair.
set area_growth {clone 52723 cts 2929 route 2918 eco 15 final 0}
