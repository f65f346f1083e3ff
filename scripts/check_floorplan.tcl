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
if {abs($aspect - $core_aspect) > 0.02} {
  fail "core $width x $height um has an aspect of [format %.3f $aspect], not [format %.3f $core_aspect]"
} else {
  pass "core $width x $height um, aspect [format %.3f $aspect]"
}
set expected_width [expr {$core_sites * 0.48}]
set expected_height [expr {$core_rows * 3.78}]
if {abs($width - $expected_width) > 0.01 || abs($height - $expected_height) > 0.01} {
  fail "core differs from the fixed outline $expected_width x $expected_height um"
}

# Margins of whole sites and rows, in the order south, north, west, east
lassign $core_margin south north west east
set margins [list \
  south [expr {([$core yMin] - [$die yMin]) / $dbu}] $south \
  north [expr {([$die yMax] - [$core yMax]) / $dbu}] $north \
  west [expr {([$core xMin] - [$die xMin]) / $dbu}] $west \
  east [expr {([$die xMax] - [$core xMax]) / $dbu}] $east]
set margin_faults 0
foreach {side found expected} $margins {
  if {abs($found - $expected) > 0.001} {
    fail "$side margin is $found um, not $expected um"
    incr margin_faults
  }
}
foreach {side pitch} {west 0.48 south 0.42} {
  set found [expr {$side eq "west" ? $west : $south}]
  if {abs($found / $pitch - round($found / $pitch)) > 0.001} {
    fail "$side margin of $found um puts the cells off the $pitch um tracks"
    incr margin_faults
  }
}
if {!$margin_faults} {
  pass "die [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um, margins $core_margin um"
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
# Column: group g has A above its channel in R0 and B below it in MX.
# Row: group g has A west of its channel in R90 and B east of it in MXR90,
# both with bit 0 at the south end. In both, the back-to-back edges of
# neighbouring groups stand sram_gap apart.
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

# The pin's centre in die coordinates
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$sram_arrangement eq "row"} {
  set row_y ""
  foreach group [lsort -integer [dict keys $groups]] {
    foreach {side orient} {a R90 b MXR90} {
      if {![dict exists $groups $group $side]} {
        fail "group $group has no macro $side"
        continue
      }
      set inst [dict get $groups $group $side]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        fail "group $group macro $side is [$inst getOrient], not $orient"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "group $group macro $side is not fixed"
      }
      set y [expr {[$box yMin] / $dbu}]
      if {$row_y eq ""} { set row_y $y }
      if {$y != $row_y} {
        fail "group $group macro $side is out of the row ($y against $row_y um)"
      }
      lassign [pin_centre $inst {A_DIN[0]}] bit0_x bit0_y
      lassign [pin_centre $inst {A_DIN[63]}] bit63_x bit63_y
      if {$bit0_y >= $bit63_y} {
        fail "group $group macro $side has bit 0 at its north end"
      }
      set pin_edge [expr {$side eq "a" ? [$box xMax] : [$box xMin]}]
      if {abs($bit0_x - $pin_edge) > 0.5 * $dbu} {
        fail "group $group macro $side does not face its channel"
      }
    }
    if {![dict exists $groups $group a] || ![dict exists $groups $group b]} continue
    set a [[dict get $groups $group a] getBBox]
    set b [[dict get $groups $group b] getBBox]
    set channel [expr {([$b xMin] - [$a xMax]) / $dbu}]
    if {abs($channel - $sram_channel) > 4.0} {
      fail "channel of group $group is $channel um, not about $sram_channel um"
    } else {
      pass "channel of group $group is [format %.2f $channel] um"
    }
    set next [expr {$group + 1}]
    if {[dict exists $groups $next a]} {
      set next_box [[dict get $groups $next a] getBBox]
      set gap [expr {([$next_box xMin] - [$b xMax]) / $dbu}]
      if {$gap < $sram_gap - 0.005} {
        fail "macros of groups $group and $next stand $gap um apart, under $sram_gap um"
      } else {
        pass "groups $group and $next stand [format %.3f $gap] um apart"
      }
    }
  }
  if {$row_y ne ""} {
    set master [[lindex $macros 0] getMaster]
    set row_centre [expr {$row_y + [$master getWidth] / 2 / $dbu}]
    set centre [expr {([$core yMin] + [$core yMax]) / 2 / $dbu}]
    if {abs($row_centre - $centre) > 3.78} {
      fail "SRAM row centre $row_centre um is not at the core centre $centre um"
    } else {
      pass "SRAM row centre [format %.1f $row_centre] um, core centre [format %.1f $centre] um, bit 0 south on every macro"
    }
  }
} else {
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

}

# KEEP-OUTS
# No standard cell within the halo of a macro, which also keeps the gaps
# between back-to-back macros empty. The halo is given in the macro's own
# frame (short ends, long edges). No spare cell stands in the band beside a
# pin edge.
lassign $sram_halo short_halo long_halo
set intruders 0
set spare_intruders 0
set band [expr {$spare_in_channels ? $spare_pin_keepout : $sram_channel}]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R90 MXR90}} {
    set halo_x $long_halo
    set halo_y $short_halo
  } else {
    set halo_x $short_halo
    set halo_y $long_halo
  }
  set llx [expr {[$box xMin] - $halo_x * $dbu + 1}]
  set lly [expr {[$box yMin] - $halo_y * $dbu + 1}]
  set urx [expr {[$box xMax] + $halo_x * $dbu - 1}]
  set ury [expr {[$box yMax] + $halo_y * $dbu - 1}]
  switch $orient {
    R0 { set band_box [list $llx [expr {[$box yMin] - $band * $dbu + 1}] $urx [$box yMin]] }
    MX { set band_box [list $llx [$box yMax] $urx [expr {[$box yMax] + $band * $dbu - 1}]] }
    R90 { set band_box [list [$box xMax] $lly [expr {[$box xMax] + $band * $dbu - 1}] $ury] }
    default { set band_box [list [expr {[$box xMin] - $band * $dbu + 1}] $lly [$box xMin] $ury] }
  }
  lassign $band_box band_llx band_lly band_urx band_ury
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $urx && [$other xMax] > $llx && [$other yMin] < $ury && [$other yMax] > $lly} {
      incr intruders
    }
    if {[string match spare_* [$cell getName]] &&
        [$other xMin] < $band_urx && [$other xMax] > $band_llx && [$other yMin] < $band_ury && [$other yMax] > $band_lly} {
      incr spare_intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the macro keep-outs"
} else {
  pass "no cell inside the macro keep-outs"
}
if {$spare_intruders} {
  fail "$spare_intruders spare cells inside the $band um bands beside the macro pin edges"
} else {
  pass "no spare cell within $band um of a macro pin edge"
}

# MACRO SUPPLY
# Every macro has vias from its Metal4 supply pins to the Metal5 straps of
# both nets, and those straps, with the straps that continue them on the
# same track, reach a TopMetal1 strap of their own net.
set supply_faults 0
foreach net_name {VDD VSS} {
  set straps {}
  set pin_vias {}
  set top_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        lassign [$wire getViaXY] x y
        if {$bottom eq "Metal4"} { lappend pin_vias [list $x $y] }
        if {$bottom eq "Metal5"} { lappend top_vias [list $x $y] }
      } elseif {[[$wire getTechLayer] getName] eq "Metal5"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set inside 0
    foreach via $pin_vias {
      lassign $via x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr inside }
    }
    # Straps over the macro, grown by every strap that overlaps them
    set reach {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y0 >= [$box yMin] && $y1 <= [$box yMax] && $x0 < [$box xMax] && $x1 > [$box xMin]} { lappend reach $strap }
    }
    set grown 1
    while {$grown} {
      set grown 0
      foreach strap $straps {
        if {$strap in $reach} continue
        lassign $strap x0 y0 x1 y1
        foreach held $reach {
          lassign $held a0 b0 a1 b1
          if {$x0 <= $a1 && $a0 <= $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend reach $strap
            set grown 1
            break
          }
        }
      }
    }
    set top 0
    foreach via $top_vias {
      lassign $via x y
      foreach strap $reach {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr top; break }
      }
    }
    if {!$inside || !$top} {
      fail "[$inst getName]: $inside $net_name vias on its pins, $top $net_name vias to TopMetal1 on its straps"
      incr supply_faults
    }
    dict lappend supply_counts [$inst getName] "$net_name $inside/$top"
  }
}
if {!$supply_faults} {
  pass "every macro has pin vias and TopMetal1 vias of both nets ([lindex [dict values $supply_counts] 0] on the first)"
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
