set stage clone
set stage_input $::env(FLOW_RESULTS)/repair.odb
source flow/setup.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOAD TREES
# Repair has put buffers and inverter pairs behind the registers. A tree
# is walked down to the loads that see the register's own polarity, so that
# it can be taken out and built again for each copy. A tree cell below
# which some load sees the inverted value stays in place as a load.
proc tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Returns the tree cells and the loads below a net that carries the
# register's value, inverted or not, or an empty list where that fails.
proc walk_tree {net inverted} {
  if {[llength [$net getBTerms]]} { return "" }
  set cells {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set below ""
    if {[tree_cell $inst]} {
      set out [[output_iterm $inst] getNet]
      if {$out ne "NULL"} {
        set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
        set below [walk_tree $out [expr {$inverted ^ $odd}]]
      }
    }
    if {$below ne ""} {
      lappend cells $inst {*}[lindex $below 0]
      lappend loads {*}[lindex $below 1]
    } elseif {!$inverted} {
      lappend loads $iterm
    } else {
      return ""
    }
  }
  list $cells $loads
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc spread {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# CLUSTERS
# k-means on the load pins, started from equal shares along the longer
# side of their spread.
proc clusters {points count} {
  lassign [spread $points] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set order [lsort -real -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $order [expr {int(($index + 0.5) * [llength $order] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    set position 0
    foreach point $points {
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [linsert [lindex $members $best] end $position]
      incr position
    }
    set centres {}
    foreach group $members {
      if {![llength $group]} continue
      set x 0.0
      set y 0.0
      foreach position $group {
        set x [expr {$x + [lindex $points $position 0]}]
        set y [expr {$y + [lindex $points $position 1]}]
      }
      lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    set count [llength $centres]
  }
  lmap group $members {if {[llength $group]} {set group} continue}
}

# A broadcast register gets one cluster for each filter group that it
# reaches. Groups hold equal registers fed from the same broadcast, and the
# sign-off's RTL comparison tells them apart by the copies that feed them,
# so no copy is shared between two groups. Loads outside the groups join
# the nearest group's cluster.
proc group_clusters {loads points} {
  set members {}
  set others {}
  set position 0
  foreach load $loads {
    if {[regexp {^g_group\[(\d+)\]} [string map {\\ {}} [[$load getInst] getName]] -> group]} {
      dict lappend members $group $position
    } else {
      lappend others $position
    }
    incr position
  }
  if {![dict size $members]} { return [list [lsearch -all [lrepeat [llength $loads] x] x]] }
  set centres {}
  dict for {group positions} $members {
    set x 0.0
    set y 0.0
    foreach member $positions {
      set x [expr {$x + [lindex $points $member 0]}]
      set y [expr {$y + [lindex $points $member 1]}]
    }
    dict set centres $group [list [expr {$x / [llength $positions]}] [expr {$y / [llength $positions]}]]
  }
  foreach other $others {
    set best ""
    set best_distance Inf
    dict for {group centre} $centres {
      set distance [expr {abs([lindex $points $other 0] - [lindex $centre 0]) + abs([lindex $points $other 1] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    dict lappend members $best $other
  }
  dict values $members
}

# SLACK
# Worst setup slack of the paths that end at the register's D pin or start
# at its Q pin.
proc pin_slack {inst pin} {
  set value [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin"] slack_max]
  if {$value eq "" || $value > 1e10} { return "-" }
  format %.3f $value
}

proc load_count {inst} {
  set count 0
  foreach load [lindex [walk_tree [[$inst findITerm Q] getNet] 0] 1] {
    if {[[$load getMTerm] getName] ne "SCD"} { incr count }
  }
  return $count
}

# CANDIDATES
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set broadcast [string match $clone_broadcast_pattern $name]
  if {!$broadcast && ![string match $clone_local_pattern $name]} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} continue
  set tree [walk_tree $q 0]
  if {$tree eq ""} continue
  lassign $tree cells loads
  set chain {}
  set moved {}
  foreach load $loads {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend chain $load
    } else {
      lappend moved $load
    }
  }
  if {[llength $moved] < 2} continue
  set points [lmap load $moved {pin_xy $load}]
  lassign [spread $points] dx dy
  set reach [expr {max($dx, $dy)}]
  if {!($broadcast && $reach > $clone_reach) && [llength $moved] < $clone_min_fanout} continue
  set slack [pin_slack $inst Q]
  if {!$broadcast && ($slack eq "-" || $slack >= $clone_local_slack)} continue
  set count [expr {max(int(ceil([llength $moved] / double($clone_max_fanout))), int(ceil($reach / $clone_reach)))}]
  lappend candidates [list $inst $cells $chain $moved $points $count $slack]
}
puts "clone: [llength $candidates] registers to copy"

# COPIES
# A copy takes the original's D, clock, reset and scan enable, so it holds
# the same value in functional mode, and keeps the original's name as a
# prefix. The original keeps the cluster nearest to it. Every tree is taken
# out before the first copy is made, because an input that a copy shares
# may hang on another register's tree.
foreach candidate $candidates {
  lassign $candidate inst cells chain moved
  set q [[$inst findITerm Q] getNet]
  foreach load [concat $chain $moved] {
    $load disconnect
  }
  foreach cell $cells {
    set out [[output_iterm $cell] getNet]
    odb::dbInst_destroy $cell
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
  }
  foreach load $chain {
    $load connect $q
  }
}

set records {}
foreach candidate $candidates {
  lassign $candidate inst cells chain moved points count slack_before
  set name [$inst getName]
  set q [[$inst findITerm Q] getNet]

  if {[string match $clone_broadcast_pattern [string map {\\ {}} $name]]} {
    set groups [group_clusters $moved $points]
  } else {
    set groups [clusters $points $count]
  }
  lassign [$inst getLocation] home_x home_y
  set home_x [expr {$home_x / double($dbu)}]
  set home_y [expr {$home_y / double($dbu)}]
  set nearest 0
  set nearest_distance Inf
  set centres {}
  set index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach position $group {
      set x [expr {$x + [lindex $points $position 0]}]
      set y [expr {$y + [lindex $points $position 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }

  # Copies are named as synthesis names its own: q[3]_copy1 for q[3],
  # ahead of the cell's tag.
  set base $name
  set tag ""
  regexp {^(.*)(\$_[A-Z0-9_]+_)$} $name -> base tag
  set serial 0
  set copies {}
  set index 0
  foreach group $groups centre $centres {
    if {$index == $nearest} {
      set driver $inst
      set net $q
    } else {
      incr serial
      set driver [odb::dbInst_create $block [$inst getMaster] "${base}_copy${serial}$tag"]
      set net [odb::dbNet_create $block "${base}_copy${serial}"]
      [$driver findITerm Q] connect $net
      lassign $centre x y
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $driver setPlacementStatus PLACED
      lappend copies $driver
    }
    foreach position $group {
      [lindex $moved $position] connect $net
    }
    incr index
  }
  lappend records [list $inst [llength $moved] $slack_before $copies]
}

# The inputs of the copies are joined last, once every load has its net:
# the D pin of one register can be a load of another one's tree.
# A tied pin gets a tie cell of its own beside the copy, because the
# original's tie net is held and can be far away.
set copy_ties 0
foreach record $records {
  lassign $record inst loads slack_before copies
  foreach copy $copies {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "Q" || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set tie_master ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          set tie_master [[$driver getInst] getMaster]
        }
      }
      if {$tie_master eq ""} {
        [$copy findITerm $pin] connect [$iterm getNet]
        continue
      }
      incr copy_ties
      set tie [odb::dbInst_create $block $tie_master "[$copy getName]_tie_$pin"]
      set tie_net [odb::dbNet_create $block "[$copy getName]_tie_${pin}_net"]
      $tie setLocation {*}[$copy getLocation]
      $tie setPlacementStatus PLACED
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} { $output connect $tie_net }
      }
      [$copy findITerm $pin] connect $tie_net
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
    }
  }
}
puts "clone: $copy_ties tied pins of copies on tie cells of their own"

# A copy's reset pin joins the leaf of the planned reset tree nearest to
# the copy, not its original's leaf, which can be far away.
if {$reset_tree ne ""} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match reset_tree_buf_0_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y [[$inst findITerm X] getNet]]
    }
  }
  set moved 0
  foreach record $records {
    foreach copy [lindex $record 3] {
      set reset [$copy findITerm RESET_B]
      if {$reset eq "NULL" || [$reset getNet] eq "NULL" || ![string match reset_tree_0_* [[$reset getNet] getName]]} continue
      lassign [$copy getLocation] copy_x copy_y
      set best ""
      set best_distance Inf
      foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $copy_x) + abs([lindex $leaf 1] - $copy_y)}]
        if {$distance < $best_distance} {
          set best [lindex $leaf 2]
          set best_distance $distance
        }
      }
      $reset disconnect
      $reset connect $best
      incr moved
    }
  }
  puts "clone: $moved copies on their nearest reset leaf"
}
global_connect

# SCAN CHAINS
# The chains are stitched again from the placement, with every copy right
# after its original, so that each copy is in a chain and the chains keep
# equal lengths.
source flow/scan_stitch.tcl

# REPAIR
# The copies' nets are buffered again from scratch, and the copies'
# longer D wires are timed with the rest.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
tie_centre
detailed_placement
check_placement
check_supplies

# RECORD
# An RST table for the run record: loads and worst setup slack from Q of
# the original and then of each copy, and the worst slack into the copies'
# D pins, whose wires grew.
set report [open $results/clones.rst w]
puts $report ".. list-table::\n   :header-rows: 1\n"
foreach heading {register {loads before} {Q slack before (ns)} copies {loads after} {Q slack after (ns)} {D slack after (ns)}} {
  puts $report [expr {$heading eq "register" ? "   * - $heading" : "     - $heading"}]
}
set copy_count 0
foreach record $records {
  lassign $record inst loads slack_before copies
  set after_loads [list [load_count $inst]]
  set after_slack [list [pin_slack $inst Q]]
  set d_slack [pin_slack $inst D]
  foreach copy $copies {
    lappend after_loads [load_count $copy]
    lappend after_slack [pin_slack $copy Q]
    set value [pin_slack $copy D]
    if {$value ne "-" && ($d_slack eq "-" || $value < $d_slack)} { set d_slack $value }
  }
  incr copy_count [llength $copies]
  set name [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
  puts $report "   * - ``$name``"
  foreach value [list $loads $slack_before [llength $copies] [join $after_loads ", "] [join $after_slack ", "] $d_slack] {
    puts $report "     - $value"
  }
}
close $report
puts "clone: [llength $records] registers copied, $copy_count copies"
area_budget clone

tie_check_held $ties_read
write_db $results/clone.odb
write_verilog $results/clone.v
source flow/report_timing.tcl
