# The 160 MHz grade of the six-channel macro: bbc's outline, macros, pins
# and spare cells, with the layout settings that the grade's timing asks
# for. The constraints (constraints/bbc_160mhz_func.sdc) come from the
# Makefile as FLOW_SDC.
set top bbc
