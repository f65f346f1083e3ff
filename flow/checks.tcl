proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set file [open $report]
  set lines [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  if {[llength $lines]} {
    error "constraints leave [llength $lines] lines of findings, see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  if {![llength $boxes]} {
    error "no macro found"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# AREA BUDGET
# Placed standard-cell area, fill left out, as sign-off counts it. The
# growth still to come after a stage is the level's figure from its last
# release (area_growth); a layout whose predicted area is over the locked
# goal stops where stop is set.
proc cell_area {} {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
  }
  return $area
}

# A trial floorplan of a level reads that level's limits (limits_level).
proc area_goal {} {
  set level [expr {[info exists ::limits_level] ? $::limits_level : $::env(LEVEL)}]
  set path signoff/$level.limits.toml
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {figure = "cell_area_um2"[^[]*?\nmax = ([0-9.]+)\s} $text -> goal]} {
    error "area: no cell_area_um2 goal in $path"
  }
  return $goal
}

proc area_budget {stage {stop 0}} {
  global area_growth
  set area [cell_area]
  set goal [area_goal]
  set predicted [expr {$area + [dict get $area_growth $stage]}]
  puts [format "area: %s %.0f um2, %.0f to come, predicted %.0f um2 against the goal of %.0f (room %.0f)" \
    $stage $area [dict get $area_growth $stage] $predicted $goal [expr {$goal - $predicted}]]
  if {$predicted > $goal} {
    if {$stop} {
      error "area: predicted [format %.0f $predicted] um2 after $stage is over the goal of [format %.0f $goal] um2"
    }
    puts "area: predicted over the goal after $stage"
  }
}
