set top      $env(TOP)
set out_dir  $env(SYNTH_DIR)
set rtl      $env(RTL_FILES)
set include  $env(RTL_INCLUDE)
set sdc      $env(SYNTH_SDC)
set sdc_dir  $env(SIGNOFF_SDC_DIR)

# LIBRARIES
read_lef -tech $env(TECH_LEF)
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(THREADS)

# DESIGN
foreach dir $include {
  read_rtl -include $dir
}
# A counting run may set the channel count of the top.
set parameters {}
if {[info exists env(CHANNELS)]} {
  set parameters [list -parameter CHANNELS=$env(CHANNELS)]
}
# A level other than bbc names its top and channel count by defines.
set defines {}
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$parameters {*}$defines {*}$rtl

# Keep every register of the RTL by name, so that the sign-off's RTL
# comparison can pair them. This costs about 5% in cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A counting run keeps the unit borders, with logic still optimised across
# them, so that cells can be counted by unit.
if {[info exists env(UNIT_COUNTS)]} {
  set_keep_hierarchy -all -across
}
set_reset_inputs {rst_core_n rst_ring_n}
link_design $top

read_sdc -read_dir $sdc_dir $sdc

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results
if {[info exists env(UNIT_COUNTS)]} {
  report_cell_usage
} else {
  report_cell_usage -flat
}
report_design_area
