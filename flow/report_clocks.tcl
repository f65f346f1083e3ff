# Clock arrival at the flops, the clock gates and the SRAMs of each clock.
set report [open $results/${stage}_clocks.rpt w]
foreach clock {clk_core clk_ring} {
  set arrivals {flops {} gates {} srams {}}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master eq $sram_master} {
      dict lappend arrivals srams $arrival
    } elseif {[string match sg13g2_slgcp* $master]} {
      dict lappend arrivals gates $arrival
    } else {
      dict lappend arrivals flops $arrival
    }
  }
  dict for {kind values} $arrivals {
    if {![llength $values]} continue
    puts $report [format "%s %s: %d, %.3f to %.3f ns" $clock $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $report
report_clock_skew -digits 3 >> $results/${stage}_clocks.rpt
