# Spare cell record of a routed layout: clusters by region, area, the
# register farthest from a cluster, and the spares' power at the typical
# corner with the clock running and the tied inputs still. Usage:
# openroad -exit scripts/report_spares.tcl, with LAYOUT (a DEF), SPEF and
# SDC set.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLUSTERS
set clusters {}
set spare_area 0.0
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $index [list $x $y [$inst getName] [[$inst getMaster] getName]]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  dict incr masters [$master getName]
}
if {![dict size $clusters]} {
  error "spares: no spare cell in $::env(LAYOUT)"
}

# The SRAM column's west and east edges split the die into regions.
set column_west 1e12
set column_east -1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}

set centres {}
set regions {}
dict for {index cells} $clusters {
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  lappend centres [list $x $y $index]
  set flops [llength [lsearch -all -index 3 $cells sg13g2_sdf*]]
  if {$flops > 1} {
    set region "register file"
  } elseif {$x < $column_west} {
    set region "west of the SRAM column"
  } elseif {$x > $column_east} {
    set region "east of the SRAM column"
  } else {
    set region "SRAM column (bands and channels)"
  }
  dict incr regions $region
  puts [format "spares: cluster %d at (%.1f, %.1f) um, %s, %d cells" $index [expr {$x / $dbu}] [expr {$y / $dbu}] \
    $region [llength $cells]]
}
dict for {region count} $regions {
  puts "spares: region \"$region\": $count clusters"
}
dict for {master count} $masters {
  puts "spares: cell $master $count"
}
puts [format "spares: %d clusters, %d cells, %.0f um2" [dict size $clusters] \
  [tcl::mathop::+ {*}[dict values $masters]] $spare_area]

# DISTANCE
set farthest 0.0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  incr registers
}
puts [format "spares: farthest register %s, %.1f um (Manhattan) from the nearest cluster centre, %d registers" \
  $farthest_name [expr {$farthest / $dbu}] $registers]

# POWER
set corner [sta::cmd_scene]
set internal 0.0
set leakage 0.0
set total 0.0
foreach inst [get_cells spare_*] {
  lassign [sta::instance_power $inst $corner] inst_internal inst_switching inst_leakage inst_total
  set internal [expr {$internal + $inst_internal}]
  set leakage [expr {$leakage + $inst_leakage}]
  set total [expr {$total + $inst_total}]
}
puts [format "spares: power at the typical corner, internal %.4f mW (clock pins of the spare flops), leakage %.5f mW, total %.4f mW (estimate)" \
  [expr {$internal * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
