# Worst setup slack of the core reset at the slow corner: in func from the
# synchronizer's last stage to the reset pins (recovery), in shift from the
# rst_core_n pin through the test-mode bypass (bounded to 7.0 ns). Usage:
# openroad -exit scripts/report_reset.tcl, with LAYOUT (a DEF), SDC and
# STAGE set, and SPEF for a routed layout.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corners slow] {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)
if {$::env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
if {$mode eq "shift"} {
  set from [get_ports rst_core_n]
} else {
  set from [get_pins -of_objects [get_cells {u_core_reset.stage[1]*}] -filter "direction==output"]
}
if {![llength $from]} {
  error "reset: no start point in $::env(LAYOUT)"
}
set path [find_timing_paths -from $from -path_delay max -group_path_count 1]
if {![llength $path]} {
  error "reset: no timed path from the reset in $mode"
}
set path [lindex $path 0]
set slack [sta::format_time [$path slack] 3]
set endpoint [get_full_name [$path pin]]
puts [format "reset: %s %s slack %s ns at %s" $::env(STAGE) $mode $slack $endpoint]
report_checks -from $from -path_delay max -format full -digits 3
