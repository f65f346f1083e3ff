set stage final
set stage_input $::env(FLOW_RESULTS)/final.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING
extract_corners final
source flow/report_timing.tcl
source flow/report_clocks.tcl
