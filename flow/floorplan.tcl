source flow/setup.tcl
set block [ord::get_db_block]

# OUTLINE
# Starting utilization counts the synthesized cells and the macros over the
# core. Without fixed numbers in the settings the outline is derived here
# from the target utilization and aspect ratio.
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
}
set start_area [expr {$start_area / pow([$block getDbUnitsPerMicron], 2)}]
if {$core_rows eq "" || $core_sites eq ""} {
  set core_area [expr {$start_area / $start_utilization}]
  set core_sites [expr {round(sqrt($core_area * $core_aspect) / 0.48)}]
  set core_rows [expr {round($core_area / ($core_sites * 0.48) / 3.78)}]
  puts "outline: derived core_rows $core_rows core_sites $core_sites"
}
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
puts [format "outline: core %.2f x %.2f um, starting utilization %.1f%% (%.0f um2)" \
  [expr {$core_sites * 0.48}] [expr {$core_rows * 3.78}] \
  [expr {100 * $start_area / ($core_sites * 0.48 * $core_rows * 3.78)}] $start_area]
set start_share [expr {$start_area / ($core_sites * 0.48 * $core_rows * 3.78)}]
if {abs($start_share - $start_utilization) > 0.005} {
  error "outline: starting utilization [format %.1f [expr {100 * $start_share}]]% is more than half a point from [expr {100 * $start_utilization}]%"
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# SRAM COLUMN
# Group g has macro A above its channel (pins down) and macro B below it
# (mirrored, pins up). Groups are stacked from group 0 at the bottom, and the
# back-to-back edges of neighbouring groups keep a gap because the macros'
# Metal2 lines end 0.025 um from that edge. A level may turn the macros
# into a row instead (sram_arrangement).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp $sram_name_regexp [string map {\\ {}} $name] -> group side]} {
    error "SRAM $name matches no group and side"
  }
  dict set srams $group $side $name
}
if {[dict size $srams] != $sram_groups} {
  error "expected $sram_groups SRAM groups, found [dict size $srams]"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

if {$sram_arrangement eq "column"} {
  set group_pitch [expr {2 * $sram_height + $sram_channel + $sram_gap}]
  set column_height [expr {$sram_groups * $group_pitch - $sram_gap}]
  if {$column_height > $core_height} {
    error "SRAM column of $column_height um exceeds the core height $core_height um"
  }

  set column_x [expr {$core_llx + $sram_west_share * ($core_width - $sram_width)}]
  set column_x [expr {round($column_x / 0.48) * 0.48}]
  set column_y [expr {$core_lly + ($core_height - $column_height) / 2}]
  set column_y [expr {round($column_y / 0.42) * 0.42}]

  foreach group [lsort -integer [dict keys $srams]] {
    set base [expr {$column_y + $group * $group_pitch}]
    place_macro -macro_name [dict get $srams $group b] -location [list $column_x $base] -orientation MX -exact
    set top [expr {$base + $sram_height + $sram_channel}]
    place_macro -macro_name [dict get $srams $group a] -location [list $column_x $top] -orientation R0 -exact
  }
  set halo_x [lindex $sram_halo 0]
  set halo_y [lindex $sram_halo 1]
} else {
  # SRAM ROW
  # Turned, a macro is sram_height wide and sram_width tall. Group g has
  # macro A west of its channel in R90 (pins east) and macro B east of it
  # in MXR90 (pins west), both with bit 0 at the south end, and B of one
  # group stands back to back with A of the next. The row is centred and
  # then moved by whole sites until each end macro has a TopMetal1 strap of
  # each supply net over it or over its outer keep-out, since the Metal5
  # straps of an end macro stop there (flow/pdn.tcl).
  set turned_width $sram_height
  set turned_height $sram_width
  set group_pitch [expr {2 * $turned_width + $sram_channel + $sram_gap}]
  set row_width [expr {$sram_groups * $group_pitch - $sram_gap}]
  if {$row_width > $core_width || $turned_height > $core_height} {
    error "SRAM row of $row_width x $turned_height um exceeds the core"
  }
  set row_y [expr {$core_lly + ($core_height - $turned_height) / 2}]
  set row_y [expr {round($row_y / 0.42) * 0.42}]
  set centred_x [expr {round(($core_llx + ($core_width - $row_width) / 2) / 0.48) * 0.48}]

  # Strap centres of the ground net and the power net, half a pitch apart
  proc strap_nets {x0 x1} {
    global core_llx tm1_offset tm1_pitch tm1_width
    set nets {}
    for {set centre [expr {$core_llx + $tm1_offset}]} {$centre < $x1 + $tm1_pitch} {set centre [expr {$centre + $tm1_pitch / 2}]} {
      if {$centre - $tm1_width / 2 >= $x0 && $centre + $tm1_width / 2 <= $x1} {
        lappend nets [expr {round(($centre - $core_llx - $tm1_offset) / ($tm1_pitch / 2)) % 2}]
      }
    }
    lsort -unique $nets
  }
  set long_halo [lindex $sram_halo 1]
  set row_x ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set x [expr {$centred_x + $step * 0.48}]
    set east [expr {$x + $row_width}]
    if {[llength [strap_nets [expr {$x - $long_halo}] [expr {$x + $turned_width}]]] == 2 &&
        [llength [strap_nets [expr {$east - $turned_width}] [expr {$east + $long_halo}]]] == 2} {
      set row_x $x
      break
    }
  }
  if {$row_x eq ""} {
    error "SRAM row: no place within 12 sites of the centre gives both end macros straps of both nets"
  }
  puts [format "SRAM row: %.2f x %.2f um at (%.2f, %.2f), %d sites from the centre" \
    $row_width $turned_height $row_x $row_y [expr {round(($row_x - $centred_x) / 0.48)}]]

  foreach group [lsort -integer [dict keys $srams]] {
    set a_x [expr {$row_x + $group * $group_pitch}]
    place_macro -macro_name [dict get $srams $group a] -location [list $a_x $row_y] -orientation R90 -exact
    set b_x [expr {$a_x + $turned_width + $sram_channel}]
    place_macro -macro_name [dict get $srams $group b] -location [list $b_x $row_y] -orientation MXR90 -exact
  }
  set halo_x [lindex $sram_halo 1]
  set halo_y [lindex $sram_halo 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Every signal pin goes exactly where release 1.2 put it, read from the
# reference that the own checks compare the abstract with. place_pins
# follows the netlist, so a new netlist moved 94 pins of bbc. A level with
# an outline of its own places its pins by the groups of its level file
# instead, and its reference is written from its abstract.
set micron [expr {double($dbu)}]
set placed_pins {}
if {[info exists pin_groups]} {
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / $micron}]
  set die_height [expr {[$die dy] / $micron}]
  foreach {edge layer centre pitch patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
      set matches {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
          regexp {\[(\d+)\]$} $name -> bit
          if {![info exists bit]} { set bit 0 }
          lappend matches [list $bit $name]
          unset bit
        }
      }
      if {![llength $matches]} {
        error "pins: $pattern matches no port"
      }
      lappend names {*}[lmap match [lsort -integer -index 0 $matches] {lindex $match 1}]
    }
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
      if {$edge in {left right}} {
        set y [expr {round($first / 0.42) * 0.42}]
        set x [expr {$edge eq "left" ? 0.36 : $die_width - 0.36}]
        set size {0.72 0.2}
        set along $y
        set length $die_height
      } else {
        set x [expr {round($first / 0.48) * 0.48}]
        set y [expr {$edge eq "top" ? $die_height - 0.36 : 0.36}]
        set size {0.2 0.72}
        set along $x
        set length $die_width
      }
      if {$along < 20.0 || $along > $length - 20.0} {
        error "pins: $name at $along um is within 20 um of a corner"
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
      lappend placed_pins $name
      set first [expr {$first + $pitch}]
    }
  }
  set pin_source "the level's pin groups"
} else {
  set pin_reference tests/cases/pins/[$block getName]_r12.txt
  set file [open $pin_reference]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
    lassign $line - name - - - layer - x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2 / $micron}] [expr {($y0 + $y1) / 2 / $micron}]] \
      -pin_size [list [expr {($x1 - $x0) / $micron}] [expr {($y1 - $y0) / $micron}]]
    lappend placed_pins $name
  }
  close $file
  set pin_source $pin_reference
}
set ports [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ports] ne [lsort $placed_pins]} {
  error "pins: the netlist's ports and $pin_source differ"
}
puts "pins: [llength $placed_pins] signal pins placed from $pin_source"

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $results/floorplan.odb
