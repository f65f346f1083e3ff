source flow/config.tcl

# LIBRARIES
# One corner a session, so that every arrival and slew read below is that
# corner's.
set corner $::env(CORNER)
set mode $::env(MODE)
if {![dict exists $corners $corner]} {
  error "clocks: unknown corner $corner"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corners $corner] {
  read_liberty $lib
}

# CLOCK-PATH LIMITS
# The timer has no query for a clock's slew limit, so the limits that the
# constraints give it are recorded on their way in, after the constraints'
# own parsing. A later limit on the same clock and edge replaces an earlier
# one, as in the timer.
set clock_path_limits {}
set limited_clocks {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_timer
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  dict set ::limited_clocks [get_name $clock] 1
  if {$path_type eq "clk" && $min_max eq "max"} {
    set edges [dict get {rise rise fall fall rise_fall {rise fall}} $rise_fall]
    foreach edge $edges {
      dict set ::clock_path_limits [get_name $clock] $edge [sta::time_sta_ui $slew]
    }
  }
  ::sta::set_slew_limit_clk_timer $clock $rise_fall $path_type $min_max $slew
}

# LAYOUT AND CONSTRAINTS
set layout $::env(LAYOUT)
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set failed 0

# A limit that went past the recording would go unjudged, so every clock
# with a transition limit in the timer's own copy of the constraints must
# have been recorded.
close [file tempfile written_sdc]
write_sdc $written_sdc
set written [open $written_sdc]
foreach text [split [read $written] \n] {
  if {![regexp {^set_max_transition\M} $text] || ![string match {*get_clocks*} $text]} continue
  if {![regexp {\[get_clocks \{([^\}]+)\}\]$} $text -> names]} {
    puts "clocks: FAIL unread limit in the timer's constraints: $text"
    set failed 1
    continue
  }
  foreach name $names {
    if {![dict exists $limited_clocks $name]} {
      puts "clocks: FAIL transition limit on $name was not recorded: $text"
      set failed 1
    }
  }
}
close $written
file delete $written_sdc

# PARASITICS
# The corner's own extraction carries its capacitance scale in the unit
# line, which the timer reads.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq "" || [catch {read_spef $spef} message]} {
  puts "clocks: FAIL SPEF '$spef' does not read: [expr {$spef eq "" ? "none given" : $message}]"
  puts "CLOCKS FAIL"
  exit 1
}
set spef_file [open $spef]
set capacitance_unit ""
for {set line 0} {$line < 40 && [gets $spef_file text] >= 0} {incr line} {
  regexp {^\*C_UNIT\s+(.*\S)} $text -> capacitance_unit
}
close $spef_file
if {$capacitance_unit eq ""} {
  puts "clocks: FAIL SPEF $spef has no *C_UNIT line in its header"
  set failed 1
} elseif {![regexp {^([0-9.]+) PF$} $capacitance_unit -> unit_scale] ||
          abs($unit_scale - [dict get $extraction_scale $corner]) > 1e-6} {
  # Another corner's extraction, or the unscaled one, would pass unseen.
  puts "clocks: FAIL SPEF $spef has C_UNIT $capacitance_unit, not the $corner corner's [dict get $extraction_scale $corner] PF"
  set failed 1
}
puts "clocks: $layout, corner $corner, mode $mode, SDC $::env(SDC)"
puts "clocks: parasitics $spef (C_UNIT $capacitance_unit)"

# Drivers without parasitics, listed by the timer. Every line of the
# listing must be read, or the check fails.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set found {}
foreach text [split $annotation \n] {
  if {[string trim $text] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count kind]} {
    dict set found $kind $count
  } elseif {[regexp {^\s+(\S+)} $text -> pin] && [dict size $found]} {
    dict set unannotated $pin 1
  } else {
    puts "clocks: FAIL unread line of the annotation report: $text"
    set failed 1
  }
}
if {![dict exists $found unannotated] || ![dict exists $found "partially unannotated"]} {
  puts "clocks: FAIL the annotation report has no driver counts"
  set failed 1
}

# TREE STRUCTURE
# A clock has a tree when buffers stand between its port and the sinks and
# no net of its network drives more than max_clock_fanout loads. The walk
# goes through buffers, inverters and clock gates, and every pin that it
# meets on a clock net belongs to the tree.
set max_clock_fanout 32
set block [ord::get_db_block]

proc clock_network {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  set pins {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$iterm isOutputSignal]} {
        lappend pins $iterm driver
        continue
      }
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      incr loads
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $name]} {
        if {[regexp {^sg13g2_(buf|inv)_} $name]} { incr buffers }
        lappend pins $iterm stage
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins $iterm sink
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $buffers $sinks $widest $pins
}

# INSERTION DELAY AND SKEW
# Late rise arrivals with the derates, at the register and SRAM clock pins.
set skew_aim 0.40

proc spread {clock label pins} {
  global corner skew_aim
  if {![llength $pins]} {
    puts [format "clocks: %-9s %-9s none" $clock $label]
    return
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  set aim ""
  if {$label eq "registers" && $corner eq "slow"} {
    set aim [format ", aim %.2f ns %s" $skew_aim [expr {$skew <= $skew_aim ? "met" : "over"}]]
  }
  puts [format "clocks: %-9s %-9s %5d pins  insertion %.3f / %.3f / %.3f ns  skew %.3f ns%s" \
    $clock $label [llength $pins] $low $mean $high $skew $aim]
}

# CLOCK-TREE TRANSITIONS
# Rise and fall at every pin of the tree, each against the clock-path limit
# of its own edge. A pin without a slew has no timing and fails.
proc transitions {clock pins} {
  global clock_path_limits unannotated
  set failed 0
  set worst 0.0
  set worst_pin ""
  set over 0
  set unloaded 0
  set limits [expr {[dict exists $clock_path_limits $clock] ? [dict get $clock_path_limits $clock] : {}}]
  foreach {iterm role} $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "clocks: FAIL $clock tree pin $name is unknown to the timer"
      set failed 1
      continue
    }
    set name [get_full_name $pin]
    if {$role eq "driver"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        incr unloaded
      } elseif {[dict exists $unannotated $name]} {
        puts "clocks: FAIL $clock net of $name has no parasitics in the SPEF"
        set failed 1
      }
    }
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0.0} {
        puts "clocks: FAIL $clock tree pin $name has no $edge slew"
        set failed 1
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "$name $edge"
      }
      if {[dict exists $limits $edge] && $slew > [dict get $limits $edge]} {
        puts [format "clocks: FAIL %s transition %.3f ns (%s) at %s over the clock-path limit %.3f ns" \
          $clock $slew $edge $name [dict get $limits $edge]]
        incr over
        set failed 1
      }
    }
  }
  if {[dict size $limits]} {
    set limit "limit [join [lsort -unique [lmap {edge value} $limits {format %.3f $value}]] /] ns"
    set verdict [expr {$over ? "$over over" : "pass"}]
  } else {
    set limit "no clock-path limit"
    set verdict "reported only"
  }
  puts [format "clocks: %-9s transition %5d tree pins  worst %.3f ns at %s  %s  %s" \
    $clock [expr {[llength $pins] / 2}] $worst $worst_pin $limit $verdict]
  if {$unloaded} {
    puts "clocks: $clock has $unloaded tree cells whose output drives no load"
  }
  return $failed
}

foreach clock [lmap item [all_clocks] {get_name $item}] {
  set sources [lmap item [get_property [get_clocks $clock] sources] {get_full_name $item}]
  if {[llength $sources] != 1 || [$block findBTerm [lindex $sources 0]] eq "NULL"} {
    puts "clocks: FAIL $clock has no single port as its source"
    set failed 1
    continue
  }
  set port [lindex $sources 0]
  if {[dict exists $unannotated $port]} {
    puts "clocks: FAIL $clock net of port $port has no parasitics in the SPEF"
    set failed 1
  }
  lassign [clock_network $port] buffers sinks widest pins
  puts "clocks: $clock tree buffers $buffers, sinks $sinks, widest net $widest loads, [expr {[llength $pins] / 2}] pins"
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
  if {![llength $register_pins] && ![llength $sram_pins]} {
    puts "clocks: FAIL $clock clocks no register or SRAM"
    set failed 1
  }
  # Tree sinks that the timer does not count as register or SRAM clock pins
  set clock_pins {}
  foreach pin [concat $register_pins $sram_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set others {}
  foreach {iterm role} $pins {
    if {$role ne "sink"} continue
    set name [get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {![dict exists $clock_pins $name]} {
      lappend others $name
    }
  }
  if {[llength $others]} {
    puts "clocks: $clock tree reaches [llength $others] other pins: [lrange $others 0 4]"
  }
  spread $clock registers $register_pins
  spread $clock sram $sram_pins
  spread $clock all [concat $register_pins $sram_pins]

  if {[transitions $clock $pins]} {
    set failed 1
  }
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
