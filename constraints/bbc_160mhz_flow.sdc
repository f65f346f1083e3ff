# Constraints that the layout flow of the 160 MHz grade repairs to: the
# grade's func constraints, with the data transition limit tightened from
# 0.75 to 0.65 ns. Sign-off's extraction read about 12% more capacitance
# than the flow's on the grade's long nets, and a net that the flow had at
# 0.75 ns read 0.79 ns there. Only the flow reads this file; the views and
# sign-off take constraints/bbc_160mhz_func.sdc.
source constraints/bbc_160mhz_func.sdc
set_max_transition 0.65 -clock_path [get_clocks {clk_core clk_ring}]
set_max_transition 0.65 -data_path [get_clocks {clk_core clk_ring}]
