# RESET TREE
# The synchronized reset of clk_core reaches every flop of the domain. Left
# to the design-rule repair it becomes a chain of buffers across the die, and
# in shift mode the pin's path through the test-mode bypass to the farthest
# reset pin is the longest of the block. The synchronizer and the bypass are
# moved to the centroid of their loads, and the loads get a tree of equal
# depth, each buffer at the centroid of its own loads.
#
# The repair would otherwise shrink the tree's cells and put buffers on
# every level against crosstalk, so its cells and the nets above the leaves
# are held from here on. The leaf nets stay free, and a leaf takes 6 pins,
# so that the register copies that join it later keep it within the
# fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc reset_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# The loads below a net through the buffers and inverters that synthesis put
# there, each with the number of inversions on its way.
proc reset_loads {net parity} {
  set cells {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[reset_tree_cell $inst]} {
      set out [[reset_output $inst] getNet]
      set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lassign [reset_loads $out [expr {$parity ^ $odd}]] below_cells below_loads
      lappend cells $inst {*}$below_cells
      lappend loads {*}$below_loads
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  list $cells $loads
}

proc reset_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Splits points {x y item} into groups of at most limit along the longer
# side of their spread, with the group count shared between the halves.
proc reset_groups {points limit} {
  set count [llength $points]
  if {$count <= $limit} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set order [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set groups [expr {int(ceil($count / double($limit)))}]
  set first [expr {int(round($count * ($groups / 2) / double($groups)))}]
  concat [reset_groups [lrange $order 0 $first-1] $limit] [reset_groups [lrange $order $first end] $limit]
}

proc reset_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc reset_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Builds levels of buffers from the loads up until one cell can drive them
# all, which is the top cell on the source net.
proc reset_build {source loads top_master prefix} {
  set points [lmap load $loads {concat [reset_xy $load] [list $load]}]
  set level 0
  set limit $::reset_leaf_fanout
  while {[llength $points] > $::reset_fanout} {
    set master [lindex $::reset_buffers [expr {min($level, [llength $::reset_buffers] - 1)}]]
    set next {}
    set index 0
    foreach group [reset_groups $points $limit] {
      lassign [reset_centre $group] x y
      set net [odb::dbNet_create [ord::get_db_block] "${prefix}_${level}_$index"]
      set buffer [reset_cell $master "${prefix}_buf_${level}_$index" $x $y]
      lappend ::reset_held $buffer
      if {$level > 0} { lappend ::reset_held $net }
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "reset tree: level $level, [llength $next] cells of $master"
    set points $next
    set limit $::reset_fanout
    incr level
  }
  lassign [reset_centre $points] x y
  set net [odb::dbNet_create [ord::get_db_block] "${prefix}_trunk"]
  set top [reset_cell $top_master "${prefix}_top" $x $y]
  lappend ::reset_held $top $net
  [$top findITerm [expr {[string match *_inv_* $top_master] ? "Y" : "X"}]] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  [$top findITerm A] connect $source
  return [list $x $y]
}

# SOURCE
# The bypass gate is the cell that both the reset pin and test_mode reach.
# The synchronizer stages are the other loads of the pin. Buffers that the
# timing-driven placer put on the pin are taken out, and the port buffer
# and repair drive the pin's net again.
set pin_net [[$block findBTerm $reset_tree] getNet]
set test_net [[$block findBTerm test_mode] getNet]
lassign [reset_loads $pin_net 0] pin_cells pin_loads
foreach load $pin_loads {
  lassign $load iterm parity
  if {$parity} { error "reset tree: an inverter stands on $reset_tree" }
  $iterm disconnect
}
foreach cell $pin_cells {
  set out [[reset_output $cell] getNet]
  odb::dbInst_destroy $cell
  if {$out ne "NULL"} { odb::dbNet_destroy $out }
}
foreach load $pin_loads {
  [lindex $load 0] connect $pin_net
}
set bypass ""
set stages {}
foreach load $pin_loads {
  set inst [[lindex $load 0] getInst]
  set on_test 0
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $test_net} { set on_test 1 }
  }
  if {$on_test} {
    set bypass $inst
  } else {
    lappend stages $inst
  }
}
if {$bypass eq "" || [llength $stages] != 2} {
  error "reset tree: no bypass gate and two synchronizer stages on $reset_tree"
}
set source [[reset_output $bypass] getNet]

# LOADS
lassign [reset_loads $source 0] old_cells loads
set plain {}
set inverted {}
foreach load $loads {
  lassign $load iterm parity
  if {$parity} { lappend inverted $iterm } else { lappend plain $iterm }
}
puts "reset tree: [llength $old_cells] buffers and inverters taken out, [llength $inverted] loads of the reset, [llength $plain] of its complement"
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach cell $old_cells {
  set out [[reset_output $cell] getNet]
  odb::dbInst_destroy $cell
  if {$out ne "NULL"} { odb::dbNet_destroy $out }
}

# TREES
# The bypass gate drives the complement of the reset, so the reset's own
# tree starts with an inverter.
set ::reset_held {}
lassign [reset_build $source $inverted $reset_top_inverter reset_tree] centre_x centre_y
if {[llength $plain] > $reset_fanout} {
  reset_build $source $plain [lindex $reset_buffers end] reset_complement
} else {
  foreach iterm $plain {
    $iterm connect $source
  }
}

# SYNCHRONIZER
# The stages and the bypass stand beside the top of the tree, and the
# constant at the first stage's D moves with them.
set moved [concat $stages [list $bypass]]
foreach iterm [[lindex $stages 0] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal]} continue
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend moved [$driver getInst]
    }
  }
}
foreach inst $moved {
  $inst setLocation $centre_x $centre_y
}
puts "reset tree: synchronizer and bypass at [format {%.1f %.1f} [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] um"

# PIN WIRE
# The wire from the pin to the synchronizer gets evenly spaced repeaters,
# first along x and then along y, which the repair would else cut into
# many small buffers.
set pin_box [[lindex [[$block findBTerm $reset_tree] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set run_x [expr {$centre_x - $pin_x}]
set run_y [expr {$centre_y - $pin_y}]
set length [expr {abs($run_x) + abs($run_y)}]
set repeaters [expr {int($length / ($reset_repeater_pitch * $dbu))}]
set loads [lmap load $pin_loads {lindex $load 0}]
foreach iterm $loads {
  $iterm disconnect
}
set driver_net $pin_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$length * $index / ($repeaters + 1.0)}]
  if {$along <= abs($run_x)} {
    set x [expr {round($pin_x + ($run_x < 0 ? -$along : $along))}]
    set y $pin_y
  } else {
    set x $centre_x
    set y [expr {round($pin_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x)))}]
  }
  set repeater [reset_cell $reset_repeater "reset_pin_buf_$index" $x $y]
  set net [odb::dbNet_create $block "reset_pin_$index"]
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm X] connect $net
  lappend ::reset_held $repeater $net
  set driver_net $net
}
foreach iterm $loads {
  $iterm connect $driver_net
}
puts "reset tree: [format %.0f [expr {$length / double($dbu)}]] um from the pin with $repeaters repeaters"
global_connect
foreach object $::reset_held {
  $object setDoNotTouch 1
}
