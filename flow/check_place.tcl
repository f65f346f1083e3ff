# The checks read the saved database, as the later stages and the
# sign-off do.
set stage_input $::env(FLOW_RESULTS)/place.odb
source flow/setup.tcl
source flow/checks.tcl

check_macros
check_supplies
check_constraints $results/place_constraints.rpt
puts "checks: passed"
