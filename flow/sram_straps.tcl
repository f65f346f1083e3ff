# A turned macro's Metal4 supply pins run east to west, parallel to the
# Metal5 straps, so each strap lies on a pin of its own net: on every
# second VSS! pin and on the VDD! and VDDARRAY! pins 5.62 um above it, an
# odd multiple of the pins' half pitch. A strap runs over its macro and
# across the back keep-out, and on to the macro that stands back to back
# with it, so that each net meets a TopMetal1 strap of its own. The via
# arrays are those that the grid generator puts where Metal5 straps cross
# the pins of an upright macro.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# VIA ARRAYS
proc strap_via {name rule layers cut spacing enclosure rows cols} {
  global block tech
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  set params [odb::dbViaParams]
  lassign $layers bottom cut_layer top
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  lassign $enclosure bottom_x bottom_y top_x top_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $via setViaParams $params
  return $via
}
set pin_via [strap_via sram_via4_2810_1800 via4Array {Metal4 Via4 Metal5} 190 290 {110 85 50 85} 4 6]
set top_via [strap_via sram_via5_2200_1800 viaTop1Array {Metal5 TopVia1 TopMetal1} 420 420 {100 690 470 420} 1 2]
set pin_via_width [expr {round(2.81 * $dbu)}]
set pin_via_step [expr {round(4.5 * $dbu)}]
set strap_half [expr {round($m5_width * $dbu / 2)}]
set pair_offset [expr {round(5.62 * $dbu)}]
set long_halo [expr {round([lindex $sram_halo 1] * $dbu)}]

# TOPMETAL1 STRAPS OF THE CORE GRID
set top_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      dict lappend top_straps $net_name [list [$box xMin] [$box xMax]]
    }
  }
}

# SUPPLY PINS BY NET
proc pin_boxes {inst pins} {
  set transform [$inst getTransform]
  set boxes {}
  foreach pin $pins {
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  lsort -integer -index 1 $boxes
}

set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
set strap_count 0
set pin_via_count 0
set top_via_count 0
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R90 MXR90}} {
    error "sram straps: [$inst getName] is $orient, not turned"
  }

  # The back edge is west in R90 and east in MXR90. The strap crosses the
  # keep-out there, or the gap to a macro that stands back to back.
  set reach $long_halo
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {$orient eq "R90"} {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$distance >= 0 && $distance <= 2 * $long_halo} { set reach $distance }
  }
  if {$orient eq "R90"} {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] + $reach}]
  }

  set ground_pins [pin_boxes $inst {VSS!}]
  set power_pins [pin_boxes $inst {VDD! VDDARRAY!}]
  set met {}
  for {set index 0} {$index < [llength $ground_pins]} {incr index 2} {
    set ground_y [expr {([lindex $ground_pins $index 1] + [lindex $ground_pins $index 3]) / 2}]
    foreach {net_name centre pins} [list VSS $ground_y $ground_pins VDD [expr {$ground_y + $pair_offset}] $power_pins] {
      set under {}
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$py0 <= $centre - $strap_half && $py1 >= $centre + $strap_half} { lappend under $pin }
      }
      if {![llength $under]} continue
      set net [$block findNet $net_name]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire [$tech findLayer Metal5] $x0 [expr {$centre - $strap_half}] $x1 [expr {$centre + $strap_half}] STRIPE
      incr strap_count

      # Pin vias along each pin under the strap
      foreach pin $under {
        lassign $pin px0 py0 px1 py1
        set left [expr {max($px0, $x0) + $pin_via_width / 2 + 50}]
        set right [expr {min($px1, $x1) - $pin_via_width / 2 - 50}]
        if {$right < $left} continue
        set count [expr {($right - $left) / $pin_via_step + 1}]
        set step [expr {$count > 1 ? ($right - $left) / ($count - 1) : 0}]
        for {set k 0} {$k < $count} {incr k} {
          set x [expr {$left + $k * $step}]
          set x [expr {$x - $x % 5}]
          odb::dbSBox_create $swire $pin_via $x $centre STRIPE
          incr pin_via_count
        }
      }

      # TopMetal1 vias where a strap of the same net lies over it
      foreach strap [dict get $top_straps $net_name] {
        lassign $strap tx0 tx1
        if {$tx0 < $x0 || $tx1 > $x1} continue
        odb::dbSBox_create $swire $top_via [expr {($tx0 + $tx1) / 2}] $centre STRIPE
        incr top_via_count
        dict set met $net_name 1
      }
    }
  }
  if {[dict size $met] != 2 && $reach == $long_halo} {
    error "sram straps: [$inst getName] reaches TopMetal1 of [dict keys $met] only"
  }
}
puts "sram straps: [llength $macros] turned macros, $strap_count Metal5 straps, $pin_via_count pin via arrays, $top_via_count TopMetal1 vias"
