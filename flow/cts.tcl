set stage cts
set stage_input $::env(FLOW_RESULTS)/clone.odb
source flow/setup.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# Liberty limits every net, clock nets too, to a fanout of 8. The SRAM
# clock pins are sinks of the clk_core tree like the flops, and the
# branches behind the channel clock gates are balanced with the rest.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# USEFUL SKEW AT THE SRAM READS
# A level may clock its SRAMs ahead of the registers that capture their
# reads: each SRAM clock pin moves up to cts_sram_clock_levels buffers up
# the tree, onto the net that drives its leaf buffer, while that net stays
# under the fanout limit. The read then gains what the stage after the pin
# registers gives up (flow/bbc_160mhz.tcl).
if {[info exists cts_sram_clock_levels] && $cts_sram_clock_levels > 0} {
  set block [ord::get_db_block]
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set clock_pin [$sram findITerm A_CLK]
    set net [$clock_pin getNet]
    set moved 0
    while {$moved < $cts_sram_clock_levels} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $cts_buffers} break
      set upper [[$driver findITerm A] getNet]
      set loads [llength [lmap iterm [$upper getITerms] {if {[$iterm isInputSignal]} {set iterm} continue}]]
      if {$loads >= $cts_cluster_size} break
      $clock_pin disconnect
      $clock_pin connect $upper
      set net $upper
      incr moved
    }
    puts "cts: [$sram getName] clock pin moved $moved levels up, onto [$net getName]"
  }
}

# Port budgets follow the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at both.
# Hold into the SRAM inputs binds at the slow corner, where the macro asks
# for about 1 ns, and the margin covers the difference between the
# placement estimate and the routed wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
tie_centre
detailed_placement
check_placement
check_supplies
area_budget cts

tie_check_held $ties_read
write_db $results/cts.odb
write_def $results/cts.def
source flow/report_timing.tcl
source flow/report_clocks.tcl
