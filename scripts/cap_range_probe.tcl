# Usage: CORNER=slow|fast [LIBERTY=FILE] openroad -no_splash -exit scripts/cap_range_probe.tcl
# LIBERTY replaces the corner's standard-cell file from flow/libraries.txt.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef

set corner $::env(CORNER)
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
  set cell_liberty $::env(LIBERTY)
} else {
  set cell_liberty [lindex [dict get $corners $corner] 0]
}
if {![file exists $cell_liberty]} {
  error "Liberty file $cell_liberty not found"
}
puts "liberty $cell_liberty"
read_liberty $cell_liberty

read_verilog tests/cases/liberty/cap_range.v
link_design cap_range
read_sdc tests/cases/liberty/cap_range.sdc

# LOAD ON THE DRIVER
report_net -digits 6 fanout

# PATHS THROUGH THE DRIVER
foreach analysis {max min} {
  foreach edge {rise fall} {
    puts "PROBE $corner $analysis $edge at u_driver/X"
    report_checks -path_delay $analysis -${edge}_through [get_pins u_driver/X] \
      -fields {capacitance slew} -digits 5
  }
}
