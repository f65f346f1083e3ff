# INPUTS
source flow/config.tcl
foreach name {LAYOUT SDC CORNER CHECKS SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "class_residual: $name is not set"
  }
}
foreach name {LAYOUT SDC SPEF} {
  if {![file readable $::env($name)]} {
    error "class_residual: cannot read $name $::env($name)"
  }
}
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  error "class_residual: no corner $corner"
}

# LIBRARIES AND LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set libraries [dict get $corners $corner]
# LIBERTY_FILES times another release on the same extraction.
if {[info exists ::env(LIBERTY_FILES)] && $::env(LIBERTY_FILES) ne ""} {
  set libraries $::env(LIBERTY_FILES)
  set liberty_release other
}
foreach lib $libraries {
  read_liberty $lib
}
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Every loaded net must carry parasitics, or the comparison is of two
# different estimates. The spare cells' outputs drive nothing and have no
# wire, so they are the only unannotated drivers allowed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  error "class_residual: no annotation summary in report_parasitic_annotation"
}
set loaded_unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [lindex $line 0]
  if {$name eq "" || $name eq "Found"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "class_residual: unparsed annotation line: $line"
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads]} {
    lappend loaded_unannotated $name
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded_unannotated] != $unannotated} {
  error "class_residual: $unannotated unannotated drivers reported, [expr {$unloaded + [llength $loaded_unannotated]}] listed"
}
if {[llength $loaded_unannotated]} {
  error "class_residual: loaded nets without parasitics from $::env(SPEF): [lrange $loaded_unannotated 0 9]"
}
puts "class_residual: $unloaded unannotated drivers, none with a load"

# ENDPOINT CLASSES
# Every endpoint gets one class from its own name, pin and clock, so both
# extractions compare the same endpoints: the register classes of
# scripts/class_list.tcl for clk_core, every endpoint of clk_ring, the
# output ports by interface, and the SRAM input pins. The classes that
# class_list.tcl takes from a path's start (the SRAM reads, the stage
# after the pin registers and the input ports) are timed below as paths
# from their start points instead.
set pin_register_pattern {*.u_group.pin01_* *.u_group.pin2_*}
set port_groups {
  smp_*      sampler
  sb_*       sideband
  ring_*     ring
  scan_*     scan
  test_mode  scan
  rst_*      reset
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The ring class goes by the register's clock, since a bounded crossing
# into clk_ring has no capture clock on its path.
set ring_registers {}
foreach cell [all_registers -cells -clock clk_ring] {
  dict set ring_registers [get_full_name $cell] 1
}
if {![dict size $ring_registers]} {
  error "class_residual: no register of clk_ring"
}
proc port_group {name} {
  global port_groups
  foreach {pattern group} $port_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "class_residual: port $name in no group"
}
proc endpoint_class {path_end} {
  global sram_master pin_register_pattern ring_registers
  set end [get_property $path_end endpoint]
  if {[$end is_top_level_port]} {
    return "ports out [port_group [get_full_name $end]]"
  }
  set end_cell [get_cells -of_objects $end]
  set end_master [get_property [get_lib_cells -of_objects $end_cell] name]
  set end_inst [get_full_name $end_cell]
  if {[dict exists $ring_registers $end_inst]} {
    return ring
  }
  if {$end_master eq $sram_master} {
    return sram_input
  }
  if {[get_property $end lib_pin_name] eq "RESET_B"} {
    return reset_recovery
  }
  if {[string match sg13g2_slgcp* $end_master]} {
    return clock_gate
  }
  if {[matches $end_inst $pin_register_pattern]} {
    return pin_register
  }
  if {[string match {*.u_lane*.sum_1*} $end_inst]} {
    return pre_add
  }
  if {[string match {*.u_lane*.product*} $end_inst]} {
    return product
  }
  if {[string match {*.g_accumulator*.accumulator*} $end_inst]} {
    return accumulate
  }
  if {[string match {u_sideband_*} $end_inst]} {
    return sideband
  }
  # Other registers by their unit: the instance path without the register
  # and without generate scopes.
  set units [lrange [split $end_inst .] 0 end-1]
  set units [lmap unit $units {expr {[string match g_* $unit] ? [continue] : $unit}}]
  if {![llength $units]} {
    return "other top"
  }
  return "other [join $units .]"
}

# PATH CLASSES
# Start points of the classes timed as paths from them.
set start_classes [list \
  "from sram_read" [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == A_CLK"] \
  "from pin_register" [get_cells $pin_register_pattern]]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_ring}} {
    continue
  }
  dict lappend start_classes "from ports in [port_group $name]" $port
}
dict for {name objects} $start_classes {
  if {![llength $objects]} {
    error "class_residual: no start points for $name"
  }
}

# REPORT
proc add_slack {classes_name class slack endpoint} {
  upvar $classes_name classes
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $endpoint]
  }
  lassign [dict get $classes $class] count worst example
  incr count
  if {$slack < $worst} {
    set worst $slack
    set example $endpoint
  }
  dict set classes $class [list $count $worst $example]
}
set out [open $::env(REPORT) w]
puts $out "layout $::env(LAYOUT)"
puts $out "sdc $::env(SDC)"
puts $out "corner $corner"
puts $out "spef $::env(SPEF)"
puts $out "liberty_release $liberty_release"
foreach lib $libraries {
  puts $out "liberty $lib"
}
foreach check $::env(CHECKS) {
  if {$check ni {setup hold}} {
    error "class_residual: unknown check $check"
  }
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set path_ends [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $path_ends]} {
    error "class_residual: no timed $check path"
  }
  # An endpoint can end paths of several groups (a bounded crossing and its
  # clock, say): it counts once, with its worst slack.
  set worst_ends {}
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $worst_ends $endpoint] || [$path_end slack] < [lindex [dict get $worst_ends $endpoint] 0]} {
      dict set worst_ends $endpoint [list [$path_end slack] $path_end]
    }
  }
  set endpoints [dict size $worst_ends]
  set classes {}
  dict for {endpoint item} $worst_ends {
    lassign $item slack path_end
    add_slack classes [endpoint_class $path_end] $slack $endpoint
  }
  set paths {}
  dict for {name objects} $start_classes {
    set from_ends [find_timing_paths -from $objects -path_delay $min_max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    # The reset pins carry no hold check, so a class may have no path.
    if {![llength $from_ends]} {
      dict set paths $name {0 none none}
    }
    set from_worst {}
    foreach path_end $from_ends {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $from_worst $endpoint] || [$path_end slack] < [dict get $from_worst $endpoint]} {
        dict set from_worst $endpoint [$path_end slack]
      }
    }
    dict for {endpoint slack} $from_worst {
      add_slack paths $name $slack $endpoint
    }
  }
  puts $out "begin $check"
  puts $out [format "worst %s %s" [sta::format_time [sta::worst_slack_cmd $min_max] 4] $endpoints]
  foreach name [lsort [dict keys $classes]] {
    lassign [dict get $classes $name] count worst example
    puts $out [format "class {%s} %d %s %s" $name $count [sta::format_time $worst 4] $example]
  }
  foreach name [lsort [dict keys $paths]] {
    lassign [dict get $paths $name] count worst example
    if {$count} {
      set worst [sta::format_time $worst 4]
    }
    puts $out [format "paths {%s} %d %s %s" $name $count $worst $example]
  }
  puts $out "end $check"
  puts "class_residual: $check at $corner, $endpoints endpoints in [dict size $classes] classes,\
    [dict size $paths] classes of paths"
}
close $out
puts "class_residual: wrote $::env(REPORT)"
