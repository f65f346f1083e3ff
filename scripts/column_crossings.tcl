# Counts the signal nets that cross the SRAM column of a placed design
# against the horizontal routing tracks that can carry them: Metal5 over the
# macros less the straps, and Metal3 and Metal5 in the channels and in the
# bands above and below the column. Usage: openroad -exit
# scripts/column_crossings.tcl, with DEF set to a placed design.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]

# COLUMN
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { error "crossings: no macro in $::env(DEF)" }
set xs {}
set spans {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
  lappend spans [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set spans [lsort -real -index 0 $spans]
set bottom [lindex $spans 0 0]
set top [lindex $spans end 1]

# CHANNELS
# Gaps between macros wider than a keep-out hold logic.
set channels {}
set previous [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  if {[lindex $span 0] - $previous > 20.0} {
    lappend channels [list $previous [lindex $span 0]]
  }
  set previous [lindex $span 1]
}
set mouths [lrepeat [llength $channels] {0 0}]

# CROSSING NETS
# A net crosses when its pins lie on both sides of the column. A net enters
# a channel at its west or east mouth when it has pins inside the channel
# and pins beside the column on that side.
set crossing 0
set crossing_inside 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set left 0
  set right 0
  set low Inf
  set high -Inf
  set inside {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {$x < $west} { set left 1 }
    if {$x > $east} { set right 1 }
    if {$x >= $west && $x <= $east} {
      set index 0
      foreach channel $channels {
        if {$y > [lindex $channel 0] && $y < [lindex $channel 1] && $index ni $inside} { lappend inside $index }
        incr index
      }
    }
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      if {$x < $west} { set left 1 }
      if {$x > $east} { set right 1 }
    }
  }
  foreach index $inside {
    lassign [lindex $mouths $index] from_west from_east
    lset mouths $index [list [expr {$from_west + $left}] [expr {$from_east + $right}]]
  }
  if {$left && $right} {
    incr crossing
    if {$high > $bottom && $low < $top} { incr crossing_inside }
  }
}

# TRACKS
# Metal3 and Metal5 run east to west at 0.42 um. Over a macro only Metal5
# is free, less the straps of the macro grid and their spacing.
set pitch 0.42
set macro_height 0.0
foreach span $spans {
  set macro_height [expr {$macro_height + [lindex $span 1] - [lindex $span 0]}]
}
set straps_per_macro [expr {2 * floor(([lindex $spans 0 1] - [lindex $spans 0 0] - $m5_offset) / $m5_pitch + 1)}]
set strap_tracks [expr {ceil(($m5_width + $pitch) / $pitch)}]
set over_macros [expr {int($macro_height / $pitch - [llength $spans] * $straps_per_macro * $strap_tracks)}]
set gaps 0.0
set previous [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  set gaps [expr {$gaps + max(0.0, [lindex $span 0] - $previous)}]
  set previous [lindex $span 1]
}
set bands [expr {($bottom - $core_lly) + ($core_ury - $top)}]
set channel_tracks [expr {int(2 * $gaps / $pitch)}]
set band_tracks [expr {int(2 * $bands / $pitch)}]

puts [format "crossings: column x %.2f to %.2f um, y %.2f to %.2f um, %d macros" $west $east $bottom $top [llength $spans]]
puts "crossings: $crossing nets cross the column, $crossing_inside of them with pins beside it"
puts "crossings: Metal5 over the macros $over_macros tracks ([format %.0f $straps_per_macro] straps a macro)"
puts [format "crossings: Metal3 and Metal5 in the channels and gaps %d tracks (%.1f um)" $channel_tracks $gaps]
puts [format "crossings: Metal3 and Metal5 in the bands %d tracks (%.1f um)" $band_tracks $bands]
set index 0
foreach channel $channels mouth $mouths {
  lassign $channel low high
  puts [format "crossings: channel %d (y %.2f to %.2f um, %d tracks a mouth): %d nets at the west mouth, %d at the east" \
    $index $low $high [expr {int(2 * ($high - $low) / $pitch)}] {*}$mouth]
  incr index
}
