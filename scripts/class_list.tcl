# Failing endpoints of clk_core by class, for the run record of a speed
# grade: count, worst slack and total negative slack of each class, the
# budget of every SRAM read and the slack of each read taken with the stage
# after it. The SRAM's offset is its clock pin's late arrival less the early
# arrival at the capture register of its worst read (OCV included). Usage: openroad -exit scripts/class_list.tcl, with
#   LAYOUT  a DEF, or a database in the flow's own session
#   SDC     the mode's constraints
#   CORNER  slow or fast (one corner in a session)
#   CHECK   setup or hold
#   STAGE   place (ideal clocks, placement parasitics), groute (ideal
#           clocks, a global route of the database in this session, its
#           parasitics) or a later stage
#   SPEF    the extracted parasitics of a routed layout (optional)
#   REPORT  the file to write
#   SLACK_MAX  list endpoints under this slack in ns, not only failing
#           ones (optional, for a floorplan trial)
# Every endpoint under zero slack gets exactly one class, the last by its
# register's name. A corner it doesn't know, a layout with no timed path or
# no SRAM, an SRAM with no read and a pin register with no onward path stop
# it with an error.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  error "class_list: no corner $corner"
}
foreach lib [dict get $corners $corner] {
  read_liberty $lib
}
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  read_def $::env(LAYOUT)
}
# After the clock tree, the port budgets follow the built tree's mean
# arrival, as in sign-off.
set ideal [expr {$::env(STAGE) in {place groute}}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {$::env(STAGE) eq "groute"} {
  # A floorplan trial: the flow's layers and adjustments, then the class
  # list on the global route's parasitics.
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -congestion_report_file [file rootname $::env(REPORT)]_congestion.rpt -verbose
  estimate_parasitics -global_routing
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set check $::env(CHECK)
set min_max [expr {$check eq "setup" ? "max" : "min"}]
set out [open $::env(REPORT) w]
puts $out "# class list: $::env(LAYOUT), $::env(SDC), corner $corner, $check, stage $::env(STAGE)"

# CLASSES
# The class of a path, from its start and end: the SRAM read into the pin
# registers, the stage after the pin registers, the lanes' pre-adds and
# products, the clock-gate enables, the sideband units, the ports, the
# bounded crossings and the resets' recovery; the rest by register name.
set pin_register_pattern {*.u_group.pin01_* *.u_group.pin2_*}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc path_class {path_end} {
  global sram_master pin_register_pattern
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_is_port [$start is_top_level_port]
  set end_is_port [$end is_top_level_port]
  set start_cell [expr {$start_is_port ? "" : [get_cells -of_objects $start]}]
  set end_cell [expr {$end_is_port ? "" : [get_cells -of_objects $end]}]
  set start_master [expr {$start_is_port ? "" : [get_property [get_lib_cells -of_objects $start_cell] name]}]
  set end_master [expr {$end_is_port ? "" : [get_property [get_lib_cells -of_objects $end_cell] name]}]
  set start_inst [expr {$start_is_port ? $start_name : [get_full_name $start_cell]}]
  set end_inst [expr {$end_is_port ? $end_name : [get_full_name $end_cell]}]
  set end_pin [expr {$end_is_port ? "" : [get_property $end lib_pin_name]}]
  if {$start_is_port || $end_is_port} {
    regsub -all {\[[0-9]+\]} [expr {$start_is_port ? $start_name : $end_name}] {[*]} port
    return "ports [expr {$start_is_port ? {from} : {to}}] $port"
  }
  if {[$path_end is_path_delay]} {
    return bounds
  }
  if {$end_pin eq "RESET_B"} {
    return reset_recovery
  }
  if {$start_master eq $sram_master} {
    return sram_read
  }
  if {[string match sg13g2_slgcp* $end_master]} {
    return clock_gate
  }
  if {[matches $start_inst $pin_register_pattern]} {
    return after_read
  }
  if {$end_master eq $sram_master} {
    return sram_input
  }
  if {[string match {*.u_lane*.sum_1*} $end_inst]} {
    return pre_add
  }
  if {[string match {*.u_lane*.product*} $end_inst]} {
    return product
  }
  if {[string match {u_sideband_*} $end_inst]} {
    return sideband
  }
  # Other endpoints by register stem: indices and generated suffixes off.
  regsub -all {\[[0-9]+\]} $end_inst {[*]} stem
  regsub -all {\$.*$} $stem {} stem
  regsub -all {_copy[0-9]+} $stem {} stem
  return "other $stem"
}

# FAILING ENDPOINTS
set classes {}
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set path_ends [find_timing_paths -path_delay $min_max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set worst_all ""
foreach path_end $path_ends {
  set slack [$path_end slack]
  set class [path_class $path_end]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack 0.0 [get_full_name [get_property $path_end endpoint]]]
  }
  lassign [dict get $classes $class] count worst total example
  incr count
  if {$slack < $worst} {
    set worst $slack
    set example [get_full_name [get_property $path_end endpoint]]
  }
  set total [expr {$total + $slack}]
  dict set classes $class [list $count $worst $total $example]
  if {$worst_all eq "" || $slack < $worst_all} {
    set worst_all $slack
  }
}
set timed [find_timing_paths -path_delay $min_max -group_path_count 1]
if {![llength $timed]} {
  error "class_list: no timed path"
}
# One path for each path group: the worst of them.
set worst_timed [tcl::mathfunc::min {*}[lmap path_end $timed {$path_end slack}]]
puts $out [format "worst %s slack: %s ns" $check [sta::format_time $worst_timed 3]]
if {$slack_max == 0.0} {
  puts $out [format "failing endpoints: %d" [llength $path_ends]]
} else {
  puts $out [format "endpoints under %s ns: %d" $slack_max [llength $path_ends]]
}
set order {sram_read after_read pre_add product clock_gate sideband bounds reset_recovery sram_input}
set names [concat [lmap name $order {expr {[dict exists $classes $name] ? $name : [continue]}}] \
  [lsort [lmap name [dict keys $classes] {expr {$name in $order ? [continue] : $name}}]]]
foreach name $order {
  if {![dict exists $classes $name]} {
    puts $out [format "class %-16s 0" $name]
  }
}
foreach name $names {
  lassign [dict get $classes $name] count worst total example
  puts $out [format "class %-16s %5d endpoints, worst %s ns, total %s ns, at %s" $name $count \
    [sta::format_time $worst 3] [sta::format_time $total 3] $example]
}

# SRAM READS
# For each SRAM: clock arrival at its clock pin and at the pin registers of
# its worst read, the macro's clock to output, the capture register's setup,
# and the slack. A read and the stage after it share the pin register's
# clock, so their slacks added are the slack of the pair against two
# periods, whatever the skew at the pin register.
if {$check eq "setup"} {
  set srams [get_cells -filter "ref_name == $sram_master" *]
  if {[llength $srams] == 0} {
    error "class_list: no SRAM in $::env(LAYOUT)"
  }
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/A_CLK]
    # The clock's arrival at the SRAM's clock pin: zero with ideal clocks,
    # else the pin's latest rising arrival (a property in ns, where path
    # times are in seconds).
    if {$ideal} {
      set sram_arrival 0.0
    } else {
      set sram_arrival [expr {[get_property $clock_pin arrival_max_rise] * 1e-9}]
    }
    set sram_clock [sta::format_time $sram_arrival 3]
    set reads [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $reads]} {
      error "class_list: no read path from $name"
    }
    # A later search frees these paths: take what is needed first.
    set worst [lindex $reads 0]
    set worst_slack [$worst slack]
    set capture_clock [sta::format_time [$worst target_clk_delay] 3]
    set offset [sta::format_time [expr {$sram_arrival - [$worst target_clk_delay]}] 3]
    set capture [get_full_name [get_property $worst endpoint]]
    set setup [sta::format_time [$worst margin] 3]
    set arrival [sta::format_time [expr {[$worst data_arrival_time] - $sram_arrival}] 3]
    set read_slacks [lmap read $reads {list [get_full_name [get_cells -of_objects [get_property $read endpoint]]] [$read slack]}]
    # Pairs: each pin register's read slack plus its worst onward slack.
    set pair_worst ""
    set next_worst ""
    foreach item $read_slacks {
      lassign $item register read_slack
      set onward [find_timing_paths -from [get_cells $register] -path_delay max -group_path_count 1]
      if {![llength $onward]} {
        error "class_list: no timed path from $register"
      }
      set next_slack [[lindex $onward 0] slack]
      set pair [expr {$read_slack + $next_slack}]
      if {$pair_worst eq "" || $pair < $pair_worst} {
        set pair_worst $pair
        set pair_register $register
        set pair_next [get_full_name [get_property [lindex $onward 0] endpoint]]
      }
      if {$next_worst eq "" || $next_slack < $next_worst} {
        set next_worst $next_slack
      }
    }
    puts $out [format "read %s: slack %s ns to %s; SRAM clock %s ns, capture clock %s ns, offset %s ns, data %s ns after the SRAM clock, setup %s ns; next stage worst %s ns; pair worst %s ns at %s to %s" \
      $name [sta::format_time $worst_slack 3] $capture $sram_clock $capture_clock $offset $arrival $setup \
      [sta::format_time $next_worst 3] [sta::format_time $pair_worst 3] $pair_register $pair_next]
  }
}
close $out
puts "class_list: wrote $::env(REPORT)"
