source flow/config.tcl
set def $::env(DEF)

# A tie cell stands within tie_reach of each standard-cell load (five
# rows, Manhattan from pin to pin). A tie shared by macro pins stands at
# the middle of its group, so its farthest pin may be half the group's span
# away plus tie_macro_step, for the step from the pin edge into the rows and
# the legalization. Spare clusters keep their ties at the end of the cluster's
# upper row, and a spare input holds only an unused cell, so a spare tie
# serves only its own cluster and reaches at most the cluster's extent.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set repeater_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_clkbuf_* sg13g2_clkinv_* sg13g2_dlygate* sg13g2_dlyhold* sg13g2_lgcp_*}
set diode_patterns {sg13g2_antennanp}

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $def
} message]} {
  puts "ties: cannot read $def: $message"
  puts "TIES FAIL"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "ties: no design in $def"
  puts "TIES FAIL"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set failing_nets 0
proc fail_net {net text} {
  puts "FAIL [$net getName]: $text"
  incr ::failing_nets
}

# SPARE CLUSTERS
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cluster_extent {}
dict for {cluster box} $cluster_boxes {
  lassign $box x0 y0 x1 y1
  dict set cluster_extent $cluster [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
}

# TIE NETS
set tie_cells 0
set tie_area 0.0
set tie_nets 0
set counts {standard 0 macro 0 diode 0 open 0 spare 0}
set farthest {standard 0.0 macro 0.0 spare 0.0}
set farthest_net {standard "" macro "" spare ""}
set unloaded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tie_masters} continue
  incr tie_cells
  set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    puts "FAIL [$inst getName]: tie cell is not placed"
    incr failing_nets
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    incr unloaded
    continue
  }
  incr tie_nets
  lassign [pin_xy $output] tie_x tie_y

  # LOADS
  set standard {}
  set macro {}
  set problems {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
      lappend problems "second driver $pin ($load_master)"
    } elseif {[matches $load_master $repeater_patterns]} {
      set driven 0
      foreach output [$load getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        incr driven [expr {[llength [[$output getNet] getITerms]] - 1 + [llength [[$output getNet] getBTerms]]}]
      }
      if {$driven} {
        lappend problems "drives $pin ($load_master)"
      } else {
        dict incr counts open
        lappend standard [list $iterm $pin]
      }
    } elseif {[matches $load_master $diode_patterns]} {
      dict incr counts diode
    } elseif {[[$load getMaster] isBlock]} {
      lappend macro [list $iterm $pin]
    } else {
      lappend standard [list $iterm $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend problems "reaches port [$bterm getName]"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    lappend problems "is a supply net"
  }
  set loads [expr {[llength $standard] + [llength $macro]}]
  if {$loads == 0 && ![llength $problems]} {
    incr unloaded
    continue
  }
  if {$loads > $tie_fanout} {
    lappend problems "$loads loads, above tie_fanout $tie_fanout"
  }
  set cluster ""
  regexp {^spare_(\d+)_tie} [$inst getName] -> cluster
  dict incr counts [expr {$cluster ne "" ? "spare" : "standard"}] [llength $standard]
  dict incr counts macro [llength $macro]

  # DISTANCE
  foreach load $standard {
    lassign $load iterm pin
    lassign [pin_xy $iterm] x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    set kind standard
    set limit $tie_reach
    if {$cluster ne ""} {
      set kind spare
      set limit [dict get $cluster_extent $cluster]
      if {![string match "spare_${cluster}_*" [[$iterm getInst] getName]]} {
        lappend problems "spare tie of cluster $cluster reaches $pin outside its cluster"
      }
    }
    if {$distance > [dict get $farthest $kind]} {
      dict set farthest $kind $distance
      dict set farthest_net $kind [$net getName]
    }
    if {$distance > $limit} {
      lappend problems "$kind load $pin [format %.1f $distance] um away, above [format %.2f $limit] um"
    }
  }
  if {[llength $macro]} {
    set xs {}
    set ys {}
    foreach load $macro {
      lassign [pin_xy [lindex $load 0]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set limit [expr {$span / 2 + $tie_macro_step}]
    foreach load $macro x $xs y $ys {
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      if {$distance > [dict get $farthest macro]} {
        dict set farthest macro $distance
        dict set farthest_net macro [$net getName]
      }
      if {$distance > $limit} {
        lappend problems "macro pin [lindex $load 1] [format %.1f $distance] um away, above [format %.1f $limit] um (group span [format %.1f $span] um)"
      }
    }
  }
  if {[llength $problems]} {
    fail_net $net "[$inst getName] ([$master getName]) [join $problems {, }]"
  }
}

# PINS ON SUPPLY NETS
# A constant input wired straight to a rail is not a tie and escapes the
# loop above.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      fail_net $net "input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the supply net"
    }
  }
}

# RESULT
puts [format "ties: %d tie cells (%.1f um2), %d tie nets, %d standard-cell loads, %d macro pins, %d spare inputs (%d of them on cells with an open output), %d diodes, %d tie cells without load" \
  $tie_cells $tie_area $tie_nets [dict get $counts standard] [dict get $counts macro] [dict get $counts spare] [dict get $counts open] [dict get $counts diode] $unloaded]
puts [format "ties: farthest standard-cell load %.1f um (%s), macro pin %.1f um (%s), spare input %.1f um (%s)" \
  [dict get $farthest standard] [dict get $farthest_net standard] [dict get $farthest macro] [dict get $farthest_net macro] \
  [dict get $farthest spare] [dict get $farthest_net spare]]
if {$tie_nets == 0} {
  puts "ties: no tie net found in $def"
  puts "TIES FAIL"
  exit 1
}
if {$failing_nets} {
  puts "ties: $failing_nets failing nets"
  puts "TIES FAIL"
  exit 1
}
puts "TIES PASS"
