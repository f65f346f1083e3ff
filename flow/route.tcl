set stage route
set stage_input $::env(FLOW_RESULTS)/cts.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
area_budget route 1
detailed_route -output_drc $results/route_drc.rpt -output_maze $results/route_maze.log \
  -verbose 1
check_antennas -report_file $results/route_antennas.rpt
check_supplies

tie_check_held $ties_read
write_db $results/route.odb
write_def $results/route.def
