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
# Metal2 lines end 0.025 um from that edge.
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

# PINS
# Every signal pin goes exactly where release 1.2 put it, read from the
# reference that the own checks compare the abstract with. place_pins
# follows the netlist, so a new netlist moved 94 pins of bbc.
set pin_reference tests/cases/pins/[$block getName]_r12.txt
set file [open $pin_reference]
set placed_pins {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
  lassign $line - name - - - layer - x0 y0 x1 y1
  set micron [expr {double($dbu)}]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2 / $micron}] [expr {($y0 + $y1) / 2 / $micron}]] \
    -pin_size [list [expr {($x1 - $x0) / $micron}] [expr {($y1 - $y0) / $micron}]]
  lappend placed_pins $name
}
close $file
set ports [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ports] ne [lsort $placed_pins]} {
  error "pins: the netlist's ports and $pin_reference differ"
}
puts "pins: [llength $placed_pins] signal pins placed from $pin_reference"

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $results/floorplan.odb
