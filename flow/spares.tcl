# Spare cell clusters for metal-only revisions. A trial placement shows
# where the register file lands and where the worst setup paths run; the
# clusters are then placed and fixed on a grid over the standard-cell area,
# with extra control clusters at the register file, and the trial is undone
# before the real global placement.
#
# Spare flops are live: clock on clk_core before the tree is built, reset
# on the core reset ahead of the reset tree, scan enable on scan_en, D tied
# low. The chains take them when they are stitched. Spare gates have every
# input tied and their outputs open. Spares are fixed but not dont_touch,
# because the tree builder stops on a dont_touch sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# TRIAL PLACEMENT
global_placement -timing_driven {*}$place_options -density $place_density
estimate_parasitics -placement

set register_x 0.0
set register_y 0.0
set register_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $spare_register_file $name]} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set register_x [expr {$register_x + $x}]
  set register_y [expr {$register_y + $y}]
  incr register_count
}
if {!$register_count} {
  error "spares: no register matches $spare_register_file"
}
set register_x [expr {round($register_x / $register_count)}]
set register_y [expr {round($register_y / $register_count)}]
puts [format "spares: register file centroid (%.1f, %.1f) um over %d flops" \
  [expr {$register_x / double($dbu)}] [expr {$register_y / double($dbu)}] $register_count]

# KEEP-OUTS
# Rows beside the SRAM pin edges hold the read path's pin registers and
# the hold cells of the SRAM inputs. The cells of the worst setup paths of
# the trial into register data pins, with a margin, are kept clear as well.
# Reset pins are left out, since the reset tree is built later.
set keepouts {}
set pin_band [expr {round($spare_pin_keepout * $dbu)}]
# The keep-out at a macro's short ends and the band beside its pin edge
# are set in the macro's own frame: pins down in R0, up in MX, east in R90
# and west in MXR90.
set halo_x [expr {round([lindex $sram_halo 0] * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band [expr {$spare_in_channels ? $pin_band : round($sram_channel * $dbu)}]
  set orient [$inst getOrient]
  if {$orient in {R90 MXR90}} {
    set y0 [expr {[$box yMin] - $halo_x}]
    set y1 [expr {[$box yMax] + $halo_x}]
    lappend keepouts [list [$box xMin] $y0 [$box xMax] $y1]
    if {$orient eq "R90"} {
      lappend keepouts [list [$box xMax] $y0 [expr {[$box xMax] + $band}] $y1]
    } else {
      lappend keepouts [list [expr {[$box xMin] - $band}] $y0 [$box xMin] $y1]
    }
    continue
  }
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  lappend keepouts [list $x0 [$box yMin] $x1 [$box yMax]]
  if {$orient eq "R0"} {
    lappend keepouts [list $x0 [expr {[$box yMin] - $band}] $x1 [$box yMin]]
  } else {
    lappend keepouts [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $band}]]
  }
}

set margin [expr {round($spare_path_margin * $dbu)}]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {10 * $spare_worst_paths}] -endpoint_path_count 1] {
  if {![string match */D [get_full_name [[$path_end path] pin]]]} continue
  lappend worst [list [$path_end slack] $path_end]
}
set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$spare_worst_paths - 1}]]
foreach item $worst {
  lassign $item slack path_end
  # Each cell of the path gets its own box. A box around the whole path
  # took in whole tiles where a path crosses the SRAM column.
  set boxes 0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set db_inst [$block findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    set box [$db_inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    incr boxes
  }
  puts [format "spares: keep-out around %d cells of the path to %s (slack %.3f ns)" \
    $boxes [get_full_name [[$path_end path] pin]] [expr {$slack * 1e9}]]
}

# UNDO THE TRIAL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus NONE
}

# CLUSTER PLACES
proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# The row that starts at y and covers x0 to x1, or "".
proc spare_row {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
  }
  return ""
}

set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core_x [$core xMin]
set core_y [$core yMin]

# A cluster takes two rows. Its lower left corner snaps to the site grid,
# and both rows must exist under it and be free.
proc spare_legal {x y width} {
  global core_x core_y site_width row_height keepouts taken spacing_boxes spacing
  set x [expr {$core_x + round(($x - $core_x) / double($site_width)) * $site_width}]
  set y [expr {$core_y + round(($y - $core_y) / double($row_height)) * $row_height}]
  set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
  if {[spare_row $x [expr {$x + $width}] $y] eq ""} { return "" }
  if {[spare_row $x [expr {$x + $width}] [expr {$y + $row_height}]] eq ""} { return "" }
  if {[spare_overlaps $box $keepouts]} { return "" }
  if {[spare_overlaps $box $taken]} { return "" }
  foreach other $spacing_boxes {
    lassign $other a0 b0 a1 b1
    if {abs(($a0 + $a1) / 2 - $x - $width / 2) + abs(($b0 + $b1) / 2 - $y - $row_height) < $spacing} { return "" }
  }
  return [list $x $y]
}

# The nearest legal corner to a point, searched in rings up to reach.
proc spare_nearest {x y width reach} {
  global site_width row_height
  set step [expr {4 * $row_height}]
  for {set ring 0} {$ring * $step <= $reach} {incr ring} {
    set best ""
    set best_distance 0
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set candidate [spare_legal [expr {$x + $i * $step}] [expr {$y + $j * $step}] $width]
        if {$candidate eq ""} continue
        set distance [expr {abs($i) + abs($j)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  return ""
}

# Half the cells of a cluster go on each row, the tie cells at the end of
# the upper row, so a cluster is about half its width plus its widest cell
# and four tie cells.
proc spare_width {mix} {
  set db [ord::get_db]
  set total 0
  set widest 0
  foreach {role master} $mix {
    set width [[$db findMaster $master] getWidth]
    incr total $width
    set widest [expr {max($widest, $width)}]
  }
  expr {$total / 2 + $widest + 4 * [[$db findMaster sg13g2_tielo] getWidth]}
}

# CLUSTER CELLS
set clock_net [[$block findBTerm clk_core] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
set reset_net ""
foreach inst [$block getInsts] {
  if {[string match $spare_reset_reference [string map {\\ {}} [$inst getName]]]} {
    set reset_net [[$inst findITerm RESET_B] getNet]
    break
  }
}
if {$reset_net eq "" || $reset_net eq "NULL"} {
  error "spares: no core reset net found at $spare_reset_reference"
}

proc spare_cluster {index mix x y} {
  global block dbu tie_fanout clock_net scan_net reset_net
  set db [ord::get_db]
  set total 0
  foreach {role master} $mix {
    incr total [[$db findMaster $master] getWidth]
  }
  set half [expr {$total / 2}]
  set cursor $x
  set row_y $y
  set placed 0
  set inputs {}
  set cells {}
  foreach {role master} $mix {
    set cell_master [$db findMaster $master]
    if {$cursor > $x && $placed + [$cell_master getWidth] > $half && $row_y == $y} {
      set cursor $x
      set row_y [expr {$y + round(3.78 * $dbu)}]
    }
    set inst [odb::dbInst_create $block $cell_master "spare_${index}_$role"]
    set row [spare_row $cursor [expr {$cursor + [$cell_master getWidth]}] $row_y]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    incr cursor [$cell_master getWidth]
    incr placed [$cell_master getWidth]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master]} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $reset_net }
          SCE { $iterm connect $scan_net }
          D { lappend inputs [list low $iterm] }
        }
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend inputs [list [expr {[string match *nand* $master] || [string match *a21oi* $master] ? "high" : "low"}] $iterm]
      }
    }
  }

  # Each tie cell of the cluster takes up to tie_fanout inputs of its value.
  set ties 0
  foreach value {low high} {
    set loads [lmap item $inputs {if {[lindex $item 0] eq $value} {lindex $item 1} else continue}]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set master [expr {$value eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_tie${value}_$ties"]
      set row [spare_row $cursor [expr {$cursor + [[$tie getMaster] getWidth]}] $row_y]
      $tie setOrient [$row getOrient]
      $tie setLocation $cursor $row_y
      $tie setPlacementStatus FIRM
      incr cursor [[$tie getMaster] getWidth]
      set net [odb::dbNet_create $block "spare_${index}_${value}_$ties"]
      [$tie findITerm [expr {$value eq "low" ? "L_LO" : "L_HI"}]] connect $net
      foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        $load connect $net
      }
      incr ties
    }
  }
  return $cells
}

# GRID
# The grid points sit at the centres of equal tiles of the core. A point on
# a macro or a keep-out moves to the nearest legal place within half a tile
# that keeps spare_spacing from the clusters placed so far.
lassign $spare_grid columns rows
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set reach [expr {0.5 * min($pitch_x, $pitch_y)}]
set taken {}
set clusters {}
set spacing_boxes {}
set spacing [expr {round($spare_spacing * $dbu)}]
set index 0
set grid_width [spare_width $spare_mix]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_x + ($column + 0.5) * $pitch_x - $grid_width / 2)}]
    set y [expr {round($core_y + ($row + 0.5) * $pitch_y - $row_height)}]
    set corner [spare_nearest $x $y $grid_width $reach]
    if {$corner eq ""} {
      puts [format "spares: grid point (%.0f, %.0f) um has no legal place within %.0f um" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$reach / double($dbu)}]]
      continue
    }
    lassign $corner cx cy
    lappend taken [list [expr {$cx - $site_width * 4}] [expr {$cy - $row_height}] \
      [expr {$cx + $grid_width + $site_width * 4}] [expr {$cy + 3 * $row_height}]]
    lappend spacing_boxes [lindex $taken end]
    lappend clusters [list $index grid $cx $cy $spare_mix]
    incr index
  }
}

set spacing_boxes {}

# Control clusters stand around the register file's centroid, two rows of
# clusters on either side of it.
set control_width [spare_width $spare_control_mix]
set offsets {}
for {set k 0} {$k < $spare_control_clusters} {incr k} {
  set column [expr {$k % 2 ? 1 : -1}]
  set level [expr {($k / 2) - ($spare_control_clusters - 1) / 4}]
  lappend offsets [list [expr {$column > 0 ? $site_width * 6 : -$control_width - $site_width * 6}] \
    [expr {$level * 4 * $row_height}]]
}
foreach offset $offsets {
  lassign $offset dx dy
  set corner [spare_nearest [expr {$register_x + $dx}] [expr {$register_y + $dy}] $control_width $reach]
  if {$corner eq ""} {
    error "spares: no legal place for a control cluster near the register file"
  }
  lassign $corner cx cy
  lappend taken [list [expr {$cx - $site_width * 4}] [expr {$cy - $row_height}] \
    [expr {$cx + $control_width + $site_width * 4}] [expr {$cy + 3 * $row_height}]]
  lappend clusters [list $index control $cx $cy $spare_control_mix]
  incr index
}

set spare_area 0.0
set spare_flops 0
foreach cluster $clusters {
  lassign $cluster index kind x y mix
  foreach inst [spare_cluster $index $mix $x $y] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} { incr spare_flops }
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
global_connect
puts [format "spares: %d clusters (%d control), %d flops, %.0f um2" [llength $clusters] \
  $spare_control_clusters $spare_flops $spare_area]
