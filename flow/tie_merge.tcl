# Every constant input has had a tie cell of its own since the start of
# placement. Neighbouring loads of one value share a tie cell again here, up
# to tie_fanout: runs of pins along one macro's edge, and standard-cell pins
# within tie_group_reach of their group's middle. The shared tie cell moves
# to the middle of its group (tie_centre), and the detailed placement
# legalizes it.
# Spare ties are fixed and stay as the spare clusters built them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINGLE TIES
set tie_groups {}
set tie_unloaded 0
foreach inst [tie_cells] {
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  set loads {}
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    set loads [lmap iterm [$net getITerms] {if {$iterm ne $output} {set iterm} continue}]
    if {[llength [$net getBTerms]]} continue
  }
  $inst setDoNotTouch 0
  if {![llength $loads]} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr tie_unloaded
    continue
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  lassign [$load getAvgXY] found x y
  if {[[[$load getInst] getMaster] isBlock]} {
    dict lappend tie_groups [list macro [[$load getInst] getName] $master] [list $x $y $inst $load $net]
  } else {
    dict lappend tie_groups [list standard $master] [list $x $y $inst $load $net]
  }
}

# The member nearest the middle keeps its tie cell, which tie_centre then
# moves to the middle.
proc tie_share {members x y} {
  set keeper ""
  set nearest Inf
  foreach member $members {
    set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
    if {$distance < $nearest} {
      set keeper $member
      set nearest $distance
    }
  }
  set shared [lindex $keeper 4]
  foreach member $members {
    if {$member eq $keeper} continue
    lassign $member member_x member_y inst load net
    $load disconnect
    $load connect $shared
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::tie_removed
  }
}

set tie_removed 0
set macro_groups 0
set standard_groups 0
set radius [expr {$tie_group_reach * $dbu}]
dict for {key members} $tie_groups {

  # MACRO PINS
  if {[lindex $key 0] eq "macro"} {
    set members [lsort -real -index 1 [lsort -real -index 0 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
      set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
      set x [expr {([tcl::mathfunc::min {*}[lmap member $group {lindex $member 0}]] + [tcl::mathfunc::max {*}[lmap member $group {lindex $member 0}]]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}[lmap member $group {lindex $member 1}]] + [tcl::mathfunc::max {*}[lmap member $group {lindex $member 1}]]) / 2}]
      tie_share $group $x $y
      incr macro_groups
    }
    continue
  }

  # STANDARD CELLS
  # In the coordinates u = x + y and v = x - y a Manhattan circle is a
  # square. Each load in order of u opens a group of the unassigned loads in
  # the square of side 2 x radius that holds the most of them, and the tie
  # goes to the middle of the group.
  set members [lsort -real -index 0 [lmap member $members {
    lassign $member x y
    list [expr {$x + $y}] [expr {$x - $y}] {*}$member
  }]]
  set count [llength $members]
  set assigned [lrepeat $count 0]
  set side [expr {2 * $radius}]
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $assigned $seed]} continue
    lassign [lindex $members $seed] seed_u seed_v
    set window {}
    for {set other $seed} {$other < $count} {incr other} {
      lassign [lindex $members $other] u v
      if {$u - $seed_u > $side} break
      if {![lindex $assigned $other] && abs($v - $seed_v) <= $side} { lappend window $other }
    }
    set best [list $seed]
    foreach other $window {
      set v [lindex $members $other 1]
      foreach start [list $v [expr {$v - $side}]] {
        if {$seed_v < $start || $seed_v > $start + $side} continue
        set inside [lmap index $window {
          set v [lindex $members $index 1]
          if {$v >= $start && $v <= $start + $side} { set index } else continue
        }]
        set inside [lrange $inside 0 [expr {$tie_fanout - 1}]]
        if {[llength $inside] > [llength $best]} { set best $inside }
      }
    }
    set us [lmap index $best {lindex $members $index 0}]
    set vs [lmap index $best {lindex $members $index 1}]
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
    set group {}
    foreach index $best {
      lset assigned $index 1
      lappend group [lrange [lindex $members $index] 2 end]
    }
    tie_share $group [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]
    incr standard_groups
  }
}
puts "ties: $macro_groups macro pin groups, $standard_groups standard-cell groups, $tie_removed tie cells merged, $tie_unloaded without load removed"
