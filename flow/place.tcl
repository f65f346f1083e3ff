set stage place
set stage_input $::env(FLOW_RESULTS)/pdn.odb
source flow/setup.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# SPARE CELLS
source flow/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$place_options -density $place_density

# RESET TREE
if {$reset_tree ne ""} {
  source flow/reset_tree.tcl
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
source flow/tie_merge.tcl
detailed_placement
check_placement

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# TIMING
source flow/report_timing.tcl
