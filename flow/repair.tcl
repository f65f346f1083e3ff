set stage repair
set stage_input $::env(FLOW_RESULTS)/place.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DESIGN RULES
estimate_parasitics -placement
repair_design

# SETUP
# Setup binds at the slow corner. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin
tie_centre
detailed_placement
check_placement

tie_check_held $ties_read
write_db $results/repair.odb
write_verilog $results/repair.v
source flow/report_timing.tcl
