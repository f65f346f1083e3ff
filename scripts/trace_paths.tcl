# Setup paths of a routed layout stage by stage, for comparing one timing
# session with another. Usage: openroad -no_splash -exit
# scripts/trace_paths.tcl, with
#   LAYOUT     the routed DEF
#   CORNER     slow or fast (one corner in a session)
#   LIBERTY    Liberty files to read instead of the corner's from
#              flow/libraries.txt (optional)
#   SPEF       the extracted parasitics
#   SDC        the constraints, one file or several
#   SCAN_EN    "free" to leave scan_en unset with its setup paths false, as
#              the layout flow's sessions do (optional)
#   ENDPOINTS  a file of endpoint pins, each optionally followed by the
#              startpoint (instance or port) of the path to trace (optional)
#   LIST       a file for every setup endpoint within WINDOW ns of slack
#              (optional, WINDOW 1.0 by default)
#   REPORT     the file to write
# An endpoint or startpoint that the design lacks, or an endpoint with no
# timed path, stops the script with an error.
source flow/config.tcl

foreach name {LAYOUT CORNER SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trace_paths: $name is not set"
  }
}
foreach name {LAYOUT SPEF} {
  if {![file readable $::env($name)]} {
    error "trace_paths: no file $::env($name) ($name)"
  }
}

# LIBRARIES
set corner $::env(CORNER)
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
  set libraries $::env(LIBERTY)
} elseif {[dict exists $corners $corner]} {
  set libraries [dict get $corners $corner]
} else {
  error "trace_paths: no corner $corner"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libraries {
  if {![file readable $lib]} {
    error "trace_paths: no Liberty file $lib"
  }
  read_liberty $lib
}

# DESIGN AND CONSTRAINTS
read_def $::env(LAYOUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  if {![file readable $sdc]} {
    error "trace_paths: no file $sdc (SDC)"
  }
  read_sdc $sdc
}
# The layout flow leaves scan_en free so that the shift paths get hold
# repair, and takes its setup paths out (flow/setup.tcl).
if {[info exists ::env(SCAN_EN)] && $::env(SCAN_EN) eq "free"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance fF
# The crossings between clk_core and clk_ring are bounded by set_max_delay,
# and the warning that the clocks share no period would otherwise land in
# the first path report, which the comparer refuses.
suppress_message STA 1010

set out [open $::env(REPORT) w]
puts $out "# trace: layout $::env(LAYOUT)"
puts $out "# trace: liberty $libraries"
puts $out "# trace: spef $::env(SPEF)"
puts $out "# trace: sdc $::env(SDC)"
puts $out "# trace: scan_en [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : {as constrained}}]"
puts $out "# trace: worst setup [sta::format_time [sta::worst_slack_cmd max] 4]"

# ENDPOINT LIST
if {[info exists ::env(LIST)] && $::env(LIST) ne ""} {
  set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 1.0}]
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  set list_file [open $::env(LIST) w]
  foreach path_end $path_ends {
    set kind [expr {[$path_end is_check] ? "setup" : [$path_end is_path_delay] ? "bound" : \
      [$path_end is_output_delay] ? "output" : "other"}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $list_file [format "%s\t%.6f\t%s\t%s" $kind [sta::time_sta_ui [$path_end slack]] $end $start]
  }
  close $list_file
  puts "trace_paths: [llength $path_ends] endpoints within $window ns in $::env(LIST)"
}

# PATHS
# Each path is reported with its clock tree, input pins (net delays) and
# the load on every driver, in the format that the comparer reads.
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  if {![file readable $::env(ENDPOINTS)]} {
    error "trace_paths: no file $::env(ENDPOINTS) (ENDPOINTS)"
  }
  set endpoint_file [open $::env(ENDPOINTS)]
  set lines [split [read $endpoint_file] \n]
  close $endpoint_file
  close $out
  set traced 0
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line end start
    set end_pins [get_pins -quiet $end]
    if {![llength $end_pins]} {
      set end_pins [get_ports -quiet $end]
    }
    if {[llength $end_pins] != 1} {
      error "trace_paths: endpoint $end not found"
    }
    set from {}
    if {$start ne ""} {
      # A path starts at its register or macro; the pin named in a report
      # may be its output.
      regsub {/[^/]+$} $start {} start_instance
      if {[llength [get_cells -quiet $start_instance]] == 1 && $start_instance ne $start} {
        set from [list -from [get_cells $start_instance]]
      } elseif {[llength [get_ports -quiet $start]] == 1} {
        set from [list -from [get_ports $start]]
      } else {
        error "trace_paths: startpoint $start not found"
      }
    }
    set found [find_timing_paths -path_delay max {*}$from -to $end_pins -group_path_count 1]
    if {![llength $found]} {
      error "trace_paths: no timed path to $end[expr {$start eq {} ? {} : " from $start"}]"
    }
    set path_end [lindex $found 0]
    set out [open $::env(REPORT) a]
    puts $out "TRACE $end [expr {$start eq {} ? {*} : $start}] slack [sta::format_time [$path_end slack] 4]"
    close $out
    report_checks -path_delay max {*}$from -to $end_pins -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 4 >> $::env(REPORT)
    incr traced
  }
  puts "trace_paths: $traced paths in $::env(REPORT)"
} else {
  close $out
}
