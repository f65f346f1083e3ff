set stage eco
set stage_input $::env(FLOW_RESULTS)/route.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
# The extraction reaches the timer only through a SPEF. Without the
# write and read every net is timed with its pin loads alone, which put
# hold at the SRAM data pins 1.1 ns too low at the slow corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_spef $results/route.spef
set report [open $results/eco_before.rpt w]
puts $report "worst slack max [format %.3f [sta::worst_slack -max]]"
puts $report "tns max [format %.3f [sta::total_negative_slack -max]]"
puts $report "worst slack min [format %.3f [sta::worst_slack -min]]"
close $report

# CELLS BEFORE
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Setup and hold are repaired on the extracted wires. New and resized cells
# are legalized among the routed ones.
# Only the failing paths are touched, so that few nets need new wires.
remove_fillers
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement

# The nets of every new, moved or resized cell lose their wires, so the
# router takes them up again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/eco_antennas.rpt
check_supplies

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# TIMING
set stage final
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
source flow/report_timing.tcl
source flow/report_clocks.tcl
