# Counts the signal nets that cross the SRAM block of a placed design, east
# to west and north to south, against the routing tracks that can carry
# them, and the nets that enter each channel at its mouths. The block is
# the box around every macro: a column of upright macros or a row of turned
# ones. Usage: openroad -exit scripts/macro_crossings.tcl, with DEF set to a
# placed design and LEVEL to its level.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]

# BLOCK
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
if {![llength $boxes]} { error "crossings: no macro in $::env(DEF)" }
set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set row [expr {$sram_arrangement eq "row"}]

# CHANNELS
# Gaps between macros wider than a keep-out hold logic: upright in a row,
# across in a column.
set axis [expr {$row ? 0 : 1}]
set spans [lsort -real -index 0 [lmap box $boxes {list [lindex $box $axis] [lindex $box [expr {$axis + 2}]]}]]
set channels {}
set gaps 0.0
set previous [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  set gap [expr {[lindex $span 0] - $previous}]
  if {$gap > 20.0} { lappend channels [list $previous [lindex $span 0]] }
  if {$gap > 0} { set gaps [expr {$gaps + $gap}] }
  set previous [lindex $span 1]
}
set mouths [lrepeat [llength $channels] {0 0}]

# CROSSING NETS
# Along the block, the slots are the logic between the macros: the strip or
# band before the first macro, each channel, and the strip or band after
# the last. A net with pins level with the block in two slots crosses every
# macro between them. Across the block, a net crosses when it has pins on
# both sides of it: south and north of a row, west and east of a column.
# A net enters a channel at a mouth when it has pins inside the channel
# and pins beyond the block on that side.
set low_edge [expr {$row ? $west : $south}]
set high_edge [expr {$row ? $east : $north}]
set slot_edges [list $low_edge {*}[concat {*}$channels] $high_edge]
set barriers [expr {[llength $channels] + 1}]
set barrier_nets [lrepeat $barriers 0]
set across 0
set across_level 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}]] }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
  }
  set slots {}
  set before 0
  set after 0
  set level 0
  set inside {}
  foreach point $points {
    lassign $point x y
    set along [expr {$row ? $x : $y}]
    set cross [expr {$row ? $y : $x}]
    set cross_low [expr {$row ? $south : $west}]
    set cross_high [expr {$row ? $north : $east}]
    if {$cross < $cross_low} { set before 1 }
    if {$cross > $cross_high} { set after 1 }
    if {$cross >= $cross_low && $cross <= $cross_high} {
      if {$along >= $low_edge && $along <= $high_edge} { set level 1 }
      set slot 0
      foreach edge [lrange $slot_edges 0 end] {
        if {$along > $edge} { incr slot }
      }
      # Edges passed: none before the block, an odd count on a macro, an
      # even count inside a channel or beyond the block.
      if {$slot % 2 == 1} continue
      set slot [expr {$slot / 2}]
      if {$slot ni $slots} { lappend slots $slot }
      if {$slot > 0 && $slot <= [llength $channels] && ($slot - 1) ni $inside} { lappend inside [expr {$slot - 1}] }
    }
  }
  if {[llength $slots] > 1} {
    set first [tcl::mathfunc::min {*}$slots]
    set last [tcl::mathfunc::max {*}$slots]
    for {set b $first} {$b < $last} {incr b} {
      lset barrier_nets $b [expr {[lindex $barrier_nets $b] + 1}]
    }
  }
  foreach index $inside {
    lassign [lindex $mouths $index] first second
    lset mouths $index [list [expr {$first + $before}] [expr {$second + $after}]]
  }
  if {$before && $after} {
    incr across
    if {$level} { incr across_level }
  }
}

# TRACKS
# Metal3 and Metal5 run east to west at 0.42 um, Metal2 and Metal4 north to
# south at 0.48 um. Over a macro only Metal5 is free, less the supply
# straps that lie over it. Along a row, Metal5 crosses the macros; along a
# column nothing does, and a net goes round through the strips.
set strap_tracks 0
set strap_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      set box [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 < 20.0} continue
      foreach macro $boxes {
        lassign $macro a0 b0 a1 b1
        if {$y0 >= $b0 && $y1 <= $b1 && $x0 < $a1 && $x1 > $a0} {
          incr strap_count
          set strap_tracks [expr {$strap_tracks + ceil(($y1 - $y0 + 0.42) / 0.42)}]
          break
        }
      }
    }
  }
}
set macro_count [llength $boxes]
set straps_a_macro [expr {$strap_count / double($macro_count)}]
set tracks_a_macro [expr {$strap_tracks / double($macro_count)}]
set strips [expr {($west - $core_llx) + ($core_urx - $east)}]
set bands [expr {($south - $core_lly) + ($core_ury - $north)}]
set strip_vertical [expr {int(2 * $strips / 0.48)}]
set band_horizontal [expr {int(2 * $bands / 0.42)}]
set channel_width [expr {[llength $channels] ? ([lindex $channels 0 1] - [lindex $channels 0 0]) : 0.0}]

puts [format "crossings: %s of %d macros, x %.2f to %.2f um, y %.2f to %.2f um, %d channels of %.2f um" \
  [expr {$row ? "row" : "column"}] $macro_count $west $east $south $north [llength $channels] $channel_width]
puts [format "crossings: %.0f supply straps on Metal5 over each macro, %.0f tracks" $straps_a_macro $tracks_a_macro]
if {$row} {
  set free [expr {int(($north - $south) / 0.42 - $tracks_a_macro)}]
  set capacity "Metal5 over the macros $free tracks"
} else {
  set capacity "round the column through the strips ([format %.1f $strips] um), Metal2 and Metal4 $strip_vertical tracks"
}
for {set b 0} {$b < $barriers} {incr b} {
  puts "crossings: along the block, [lindex $barrier_nets $b] nets cross the macros after slot $b; $capacity"
}
if {$row} {
  set channel_vertical [expr {int(2 * [llength $channels] * $channel_width / 0.48)}]
  puts "crossings: across the row, $across nets have pins south and north of it ($across_level of them level with it too); Metal2 and Metal4 $channel_vertical tracks in the channels, $strip_vertical in the strips ([format %.1f $strips] um)"
} else {
  set free [expr {int((($north - $south) - [llength $channels] * $channel_width) / 0.42 - $tracks_a_macro * $macro_count)}]
  set channel_horizontal [expr {int(2 * [llength $channels] * $channel_width / 0.42)}]
  puts "crossings: across the column, $across nets have pins west and east of it ($across_level of them level with it too); Metal5 over the macros $free tracks, Metal3 and Metal5 $channel_horizontal in the channels, $band_horizontal in the bands ([format %.1f $bands] um)"
}
set index 0
foreach channel $channels mouth $mouths {
  lassign $channel low high
  puts [format "crossings: channel %d (%.2f to %.2f um, %d tracks a mouth): %d nets at the %s mouth, %d at the %s" \
    $index $low $high [expr {int(2 * ($high - $low) / ($row ? 0.48 : 0.42))}] [lindex $mouth 0] \
    [expr {$row ? "south" : "west"}] [lindex $mouth 1] [expr {$row ? "north" : "east"}]]
  incr index
}
