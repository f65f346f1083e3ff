set stage place
set stage_input $::env(FLOW_RESULTS)/pdn.odb
source flow/setup.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# TIE CELLS
# Synthesis drives every constant from one tie cell of each value, through
# buffers in places. Each constant input gets a tie cell of its own before
# the timing-driven placement, whose repair otherwise builds an inverter
# tree on the tie-high net. Buffers and inverters behind a tie are removed
# and their loads take a tie of the value that they saw. A buffer in front
# of a port (a scan output until stitching) stays and gets a tie of its own.
set block [ord::get_db_block]
set tie_output {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set constants {}
set removed_cells {}
foreach inst [tie_cells] {
  set master [[$inst getMaster] getName]
  set tie_net [[$inst findITerm [dict get $tie_output $master]] getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]]} continue
  set pending [list [list $tie_net $master]]
  lappend removed_cells $inst
  while {[llength $pending]} {
    lassign [lindex $pending end] net value
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set next "NULL"
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName] -> kind]} {
        set next [[$load findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      }
      if {$next eq "NULL" || [llength [$next getBTerms]]} {
        lappend constants [list $iterm $value]
        continue
      }
      set next_value $value
      if {$kind eq "inv"} {
        set next_value [expr {$value eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      }
      lappend pending [list $next $next_value]
      lappend removed_cells $load
    }
  }
}
set count 0
foreach constant $constants {
  lassign $constant iterm master
  set name "tie_[string range $master 10 end]_$count"
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm [dict get $tie_output $master]] connect $net
  $iterm disconnect
  $iterm connect $net
  incr count
}
foreach inst $removed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}
puts "ties: $count constant inputs on tie cells of their own, [llength $removed_cells] tie cells, buffers and inverters removed"

# SPARE CELLS
source flow/spares.tcl
tie_hold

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
tie_hold
tie_centre
detailed_placement
check_placement

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# TIMING
source flow/report_timing.tcl
