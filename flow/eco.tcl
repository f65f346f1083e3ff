# Two passes on the routed layout. The repair pass, with both corners
# loaded, mends slew, setup and hold. The hold pass (flow/eco_hold.tcl)
# loads the fast corner alone, since with both loaded the port budgets'
# clock arrival at fast came out about 0.03 ns early against sign-off, and
# mends the hold that is left, splits ties from far loads and writes the
# final layout.
if {![info exists eco_pass]} {
  set eco_pass repair
}
set eco_input [dict get {repair route hold eco} $eco_pass]
set stage eco
set stage_input $::env(FLOW_RESULTS)/$eco_input.odb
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
extract_corners $eco_input
set report [open $results/eco_${eco_pass}_before.rpt w]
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
if {$eco_pass eq "repair"} {
  repair_design
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
  }
}
set margin [expr {$eco_pass eq "hold" ? $eco_fast_hold_margin : $eco_hold_margin}]
if {[sta::worst_slack -min] < $margin} {
  repair_timing -hold -hold_margin $margin
}
tie_centre
detailed_placement
tie_check_held $ties_read
set split_nets {}
if {$eco_pass eq "hold"} {

  # TIE SPLIT
  # A load that the repairs or the legalization left beyond tie_reach of its
  # tie cell gets a tie cell of its own value beside it, shared with the far
  # loads of that net around it. The nets of both ties are routed again.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_output {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
  set split_nets {}
  set split_total 0

  # The legalization of new ties can move other ties, so the split is
  # repeated until no load is left beyond its reach, at most three times.
  for {set round 0} {$round < 3} {incr round} {
    set split_count 0
    foreach inst [tie_cells] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set master [[$inst getMaster] getName]
      set output [$inst findITerm [dict get $tie_output $master]]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      lassign [$output getAvgXY] found tie_x tie_y
      set far {}
      set macro_pins {}
      foreach load [$net getITerms] {
        if {$load eq $output} continue
        lassign [$load getAvgXY] found x y
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend macro_pins [list $load $x $y]
        } elseif {abs($x - $tie_x) + abs($y - $tie_y) > $tie_reach * $dbu} {
          lappend far [list $load $x $y]
        }
      }

      # Macro pins may stand half their group's span away, plus tie_macro_step.
      if {[llength $macro_pins]} {
        set xs [lmap pin $macro_pins {lindex $pin 1}]
        set ys [lmap pin $macro_pins {lindex $pin 2}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        foreach pin $macro_pins {
          lassign $pin load x y
          if {abs($x - $tie_x) + abs($y - $tie_y) > $span / 2 + $tie_macro_step * $dbu} { lappend far $pin }
        }
      }

      while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach member $far {
          lassign $member load x y
          if {[llength $group] < $tie_fanout && abs($x - $seed_x) + abs($y - $seed_y) <= $tie_group_reach * $dbu} {
            lappend group $load
          } else {
            lappend rest $member
          }
        }
        set far $rest
        $net setDoNotTouch 0
        set name "tie_split_[expr {$split_total + $split_count}]"
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm [dict get $tie_output $master]] connect $tie_net
        foreach load $group {
          $load disconnect
          $load connect $tie_net
        }
        set tie_master [$tie getMaster]
        $tie setLocation [expr {round($seed_x - [$tie_master getWidth] / 2)}] [expr {round($seed_y - [$tie_master getHeight] / 2)}]
        $tie setPlacementStatus PLACED
        lappend split_nets $net $tie_net
        incr split_count
      }
    }
    set emptied 0
    foreach inst [tie_cells] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set net [[$inst findITerm [dict get $tie_output [[$inst getMaster] getName]]] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      $inst setDoNotTouch 0
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
        set split_nets [lsearch -all -inline -not -exact $split_nets $net]
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr emptied
    }
    puts "ties: round $round, $split_count tie cells split off for loads beyond their reach, $emptied left without load removed"
    if {!$split_count} break
    incr split_total $split_count
    tie_hold
    detailed_placement
  }
}
set ties_read [tie_state]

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
foreach net $split_nets {
  dict set touched [$net getName] $net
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

tie_check_held $ties_read
if {$eco_pass eq "repair"} {
  area_budget eco 1
  write_db $results/eco.odb
} else {
  area_budget final
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog $results/final.v
}
