source flow/config.tcl

# LIBRARIES
# One corner a session, so that every arrival read below is that corner's.
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  error "clocks: unknown corner $corner"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corners $corner] {
  read_liberty $lib
}

# LAYOUT
set layout $::env(LAYOUT)
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clocks: $layout, corner $corner, parasitics $parasitics"

# TREE STRUCTURE
# A clock has a tree when buffers stand between its port and the sinks and
# no net of its network drives more than max_clock_fanout loads.
set max_clock_fanout 32
set block [ord::get_db_block]
set failed 0

proc clock_network {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $name]} {
        if {[regexp {^sg13g2_(buf|inv)_} $name]} { incr buffers }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $buffers $sinks $widest
}

# INSERTION DELAY AND SKEW
# Late rise arrivals at every sink, registers and SRAM clock pins apart.
proc spread {label pins} {
  if {![llength $pins]} {
    puts [format "  %-10s none" $label]
    return
  }
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "  %-10s %6d pins  insertion %.3f to %.3f ns  skew %.3f ns" \
    $label [llength $pins] $low $high [expr {$high - $low}]]
}

foreach clock {clk_core clk_ring} {
  lassign [clock_network $clock] buffers sinks widest
  puts "clocks: $clock tree buffers $buffers, sinks $sinks, widest net $widest loads"
  if {$sinks == 0 || $buffers == 0 || $widest > $max_clock_fanout} {
    puts "clocks: FAIL $clock has no clock tree"
    set failed 1
  }
  set sram_pins {}
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      lappend sram_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  spread registers $register_pins
  spread sram $sram_pins
  spread all [concat $register_pins $sram_pins]
}
report_clock_skew -setup -digits 3

# UTILIZATION
# Fill and tap cells are left out, macros count.
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
puts [format "clocks: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {$failed} {
  puts "CLOCKS FAIL"
  exit 1
}
puts "CLOCKS PASS"
