# The design-rule repair gives every tied pin of a macro its own tie cell,
# 204 a macro. Neighbouring pins of one macro and value share a tie cell
# here, up to the fanout limit of 8, and these nets are held from then on.
set block [ord::get_db_block]
set tie_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} continue}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} continue
  lassign [$load getAvgXY] found x y
  dict lappend tie_groups [list [$macro getName] $master] [list $x $y $inst $load $net]
}

set tie_removed 0
dict for {key members} $tie_groups {
  set members [lsort -real -index 1 [lsort -real -index 0 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    set shared [lindex $group 0 4]
    foreach member [lrange $group 1 end] {
      lassign $member x y inst load net
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr tie_removed
    }
  }
}
puts "ties: [dict size $tie_groups] macro pin groups, $tie_removed tie cells removed"
