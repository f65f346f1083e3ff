set stage_input $::env(FLOW_RESULTS)/floorplan.odb
source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins and feed the Metal1 rails
# through stacked vias. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps run east to west over each upright macro and cross its
# Metal4 supply pins (VDD! in the lower part, VDDARRAY! in the upper part,
# VSS! over the full height), so the pitch puts both nets over both parts.
# Turned macros get straps of their own after the core grid.
if {$sram_arrangement eq "column"} {
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0}
  add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

pdngen
if {$sram_arrangement eq "row"} {
  source flow/sram_straps.tcl
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/pdn.odb
