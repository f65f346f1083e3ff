# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Usage: openroad -exit scripts/check_floorplan.tcl, with DEF set
# in the environment to the placed design.
source flow/config.tcl
set def $::env(DEF)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "PASS $text"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE AND UTILIZATION
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set aspect [expr {$width / $height}]
if {abs($aspect - 1.6) > 0.02} {
  fail "core $width x $height um has an aspect of [format %.3f $aspect], not 1.6"
} else {
  pass "core $width x $height um, aspect [format %.3f $aspect]"
}
set expected_width [expr {$core_sites * 0.48}]
set expected_height [expr {$core_rows * 3.78}]
if {abs($width - $expected_width) > 0.01 || abs($height - $expected_height) > 0.01} {
  fail "core differs from the fixed outline $expected_width x $expected_height um"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
if {$utilization > $max_placed_utilization} {
  fail "utilization [format %.1f $utilization]% above $max_placed_utilization%"
} else {
  pass "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
}

# MACROS
# Group g: A above its channel in R0, B below it in MX; the back-to-back
# edges of neighbouring groups stand sram_gap apart.
set groups {}
foreach inst $macros {
  if {![regexp $sram_name_regexp [string map {\\ {}} [$inst getName]] -> group side]} {
    fail "macro [$inst getName] matches no group"
    continue
  }
  dict set groups $group $side $inst
}
if {[dict size $groups] != $sram_groups || [llength $macros] != 2 * $sram_groups} {
  fail "expected [expr {2 * $sram_groups}] SRAMs in $sram_groups groups, found [llength $macros] in [dict size $groups]"
}
set west_edge ""
foreach group [lsort -integer [dict keys $groups]] {
  foreach {side orient} {a R0 b MX} {
    if {![dict exists $groups $group $side]} {
      fail "group $group has no macro $side"
      continue
    }
    set inst [dict get $groups $group $side]
    if {[$inst getOrient] ne $orient} {
      fail "group $group macro $side is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "group $group macro $side is not fixed"
    }
    set x [expr {[[$inst getBBox] xMin] / $dbu}]
    if {$west_edge eq ""} { set west_edge $x }
    if {$x != $west_edge} {
      fail "group $group macro $side is out of the column ($x against $west_edge um)"
    }
  }
  if {![dict exists $groups $group a] || ![dict exists $groups $group b]} continue
  set a [[dict get $groups $group a] getBBox]
  set b [[dict get $groups $group b] getBBox]
  set channel [expr {([$a yMin] - [$b yMax]) / $dbu}]
  if {abs($channel - $sram_channel) > 4.0} {
    fail "channel of group $group is $channel um, not about $sram_channel um"
  } else {
    pass "channel of group $group is [format %.2f $channel] um"
  }
  set above [expr {$group + 1}]
  if {[dict exists $groups $above b]} {
    set next [[dict get $groups $above b] getBBox]
    set gap [expr {([$next yMin] - [$a yMax]) / $dbu}]
    if {$gap < $sram_gap - 0.005} {
      fail "macros of groups $group and $above stand $gap um apart, under $sram_gap um"
    } else {
      pass "groups $group and $above stand [format %.3f $gap] um apart"
    }
  }
}
if {$west_edge ne ""} {
  set master [[lindex $macros 0] getMaster]
  set centre [expr {([$core xMin] + [$core xMax]) / 2 / $dbu}]
  set column_centre [expr {$west_edge + [$master getWidth] / 2 / $dbu}]
  if {$column_centre >= $centre} {
    fail "SRAM column centre $column_centre um is not west of the core centre $centre um"
  } else {
    pass "SRAM column centre [format %.1f $column_centre] um, core centre [format %.1f $centre] um"
  }
}

# KEEP-OUTS
# No standard cell within the halo of a macro, which also keeps the gaps
# between back-to-back macros empty.
lassign $sram_halo halo_x halo_y
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] - $halo_x * $dbu + 1}]
  set lly [expr {[$box yMin] - $halo_y * $dbu + 1}]
  set urx [expr {[$box xMax] + $halo_x * $dbu - 1}]
  set ury [expr {[$box yMax] + $halo_y * $dbu - 1}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $urx && [$other xMax] > $llx && [$other yMin] < $ury && [$other yMax] > $lly} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the macro keep-outs"
} else {
  pass "no cell inside the macro keep-outs"
}

# PIN SIDES
set side_of_region {left WEST right EAST top NORTH bottom SOUTH}
set misplaced 0
set checked 0
foreach {region patterns} $pin_sides {
  set side [dict get $side_of_region $region]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set match 1 }
    }
    if {!$match} continue
    incr checked
    set box [$bterm getBBox]
    set at {}
    if {[$box xMin] <= [$die xMin]} { lappend at WEST }
    if {[$box xMax] >= [$die xMax]} { lappend at EAST }
    if {[$box yMax] >= [$die yMax]} { lappend at NORTH }
    if {[$box yMin] <= [$die yMin]} { lappend at SOUTH }
    if {$side ni $at} {
      fail "pin $name is not on the $side edge"
      incr misplaced
    }
  }
}
if {$checked != [llength [$block getBTerms]] - 2} {
  fail "pin sides name $checked of [llength [$block getBTerms]] ports, besides VDD and VSS"
}
if {!$misplaced} {
  pass "$checked pins on their edges"
}

# ROUTING LAYERS
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
}
lassign [split $signal_layers -] low high
set allowed [lrange $layers [lsearch $layers $low] [lsearch $layers $high]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { fail "supply pin [$bterm getName] on $layer, not TopMetal1" }
      } elseif {$layer ni $allowed} {
        fail "pin [$bterm getName] on $layer, outside $signal_layers"
      }
    }
  }
}
if {$signal_layers ne "Metal2-Metal5" || $clock_layers ne "Metal2-Metal5"} {
  fail "flow routes on $signal_layers and clocks on $clock_layers, not Metal2-Metal5"
}
set top_metal2 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
if {$top_metal2} {
  fail "$top_metal2 supply shapes on TopMetal2"
} else {
  pass "pins and supply shapes within their layers"
}

# SCAN CHAINS
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Scan data may pass through buffers that the repairs added.
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend found {*}[next_flop $out] }
    }
  }
  return $found
}

proc reached_ports {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend found {*}[reached_ports $out] }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
  if {[string match sg13g2_df* $master]} { incr plain_flops }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

set chains {}
for {set index 0} {$index < $scan_chains_core} {incr index} {
  lappend chains "scan_in\[$index\]" "scan_out\[$index\]" clk_core
}
lappend chains ring_scan_in ring_scan_out clk_ring
set stitched 0
set lengths {}
foreach {in out domain} $chains {
  set net [[$block findBTerm $in] getNet]
  set length 0
  set last ""
  while {1} {
    set next [next_flop $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $in forks at [$net getName]"
      break
    }
    set previous $last
    set last [lindex $next 0]
    incr length
    if {$previous ne "" && [regexp $sync_regexp [string map {\\ {}} [$previous getName]] -> unit stage] && $stage == 0} {
      set name [string map {\\ {}} [$last getName]]
      if {![regexp $sync_regexp $name -> next_unit next_stage] || $next_unit ne $unit || $next_stage != 1} {
        fail "chain $in passes from the first stage of $unit to $name"
      }
    }
    if {[clock_port [$last findITerm CLK]] ne $domain} {
      fail "chain $in reaches [$last getName] outside $domain"
    }
    set enable [[$last findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      fail "scan enable of [$last getName] is open"
    }
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} break
  }
  if {$out ni [reached_ports $net]} {
    fail "chain $in does not end at $out"
  }
  if {$last ne "" && [regexp $sync_regexp [string map {\\ {}} [$last getName]] -> unit stage] && $stage == 0} {
    fail "chain $in ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > $max_chain_spread} {
  fail "clk_core chains differ by $spread flops ($core_lengths)"
} else {
  pass "chains of $lengths flops, $stitched in all"
}

# RESULT
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
