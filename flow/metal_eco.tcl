# Metal-only revision 1 of bbc: control bit 3, the servo hold, built from
# the spare cells of the released layout. Every cell stays as it is; pins
# are joined and cut and the changed nets routed again. Nothing here
# repairs, resizes or fills, since any of that adds or moves cells.
set stage revision
set stage_input $::env(FLOW_RESULTS)/start.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set record [open $results/metal_eco.rpt w]

# NETLIST QUERIES
proc clean {name} { string map {\\ {}} $name }

# The one instance whose name matches a regular expression.
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [clean [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  lindex $found 0
}

proc master_of {inst} { [$inst getMaster] getName }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [clean [$inst getName]]/$pin is unconnected" }
  return $net
}

# The net behind any buffers that repair put on it.
proc source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "" || ![string match sg13g2_buf_* [master_of [$iterm getInst]]]} { return $net }
    set net [pin_net [$iterm getInst] A]
  }
  error "eco: buffer chain too long at [$net getName]"
}

# Whether a net is made from another through up to depth buffers and
# inverters.
proc made_from {net origin depth} {
  set net [source_net $net]
  if {$net eq [source_net $origin]} { return 1 }
  if {$depth == 0} { return 0 }
  set iterm [driver $net]
  if {$iterm eq "" || ![string match sg13g2_inv_* [master_of [$iterm getInst]]]} { return 0 }
  made_from [pin_net [$iterm getInst] A] $origin [expr {$depth - 1}]
}

# Whether the logic cone of a net reaches another within depth cells.
proc cone_reaches {net origin depth} {
  if {[source_net $net] eq [source_net $origin]} { return 1 }
  if {$depth == 0} { return 0 }
  set iterm [driver [source_net $net]]
  if {$iterm eq ""} { return 0 }
  foreach input [[$iterm getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    if {[cone_reaches [$input getNet] $origin [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# The cell that computes a register's next state, past inverters.
proc next_state_cell {flop} {
  set net [pin_net $flop D]
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [[driver [source_net $net]] getInst]
    if {![string match sg13g2_inv_* [master_of $inst]]} { return $inst }
    set net [pin_net $inst A]
  }
  error "eco: no next-state cell for [clean [$flop getName]]"
}

# A register with a load enable, mapped to an AND-OR-invert of two pairs:
# one pair holds the register's own output and the keep select, the other
# the new value and the load select. Returns the pins of the load pair and
# the keep and load select nets.
proc load_pairs {flop} {
  set cell [next_state_cell $flop]
  if {![string match sg13g2_a22oi_* [master_of $cell]]} {
    error "eco: [clean [$flop getName]] loads through [master_of $cell], not an a22oi"
  }
  set q [pin_net $flop Q]
  set pairs {{A1 A2} {B1 B2}}
  set keep_pair ""
  foreach pair $pairs {
    foreach pin $pair other [lreverse $pair] {
      if {[made_from [pin_net $cell $pin] $q 3]} { set keep_pair $pair; set keep_pin $other }
    }
  }
  if {$keep_pair eq ""} {
    error "eco: no feedback pair at [clean [$cell getName]] for [clean [$flop getName]]"
  }
  set load_pair [lindex [lsearch -all -inline -not -exact $pairs $keep_pair] 0]
  list $cell $keep_pin $load_pair
}

# SPARE CELLS
# A spare gate is free while its output is open, a spare flop while its D
# is tied.
proc tied_low {net} {
  set iterm [driver $net]
  expr {$iterm ne "" && [master_of [$iterm getInst]] eq "sg13g2_tielo"}
}

set used {}
proc spare_free {inst} {
  if {![string match spare_* [$inst getName]] || [dict exists $::used [$inst getName]]} { return 0 }
  if {[string match sg13g2_sdf* [master_of $inst]]} {
    return [tied_low [pin_net $inst D]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc take_spare {master near purpose} {
  lassign [$near getLocation] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[master_of $inst] ne $master || ![spare_free $inst]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free $master left for $purpose" }
  dict set ::used [$best getName] $purpose
  lassign [$best getLocation] sx sy
  puts $::record [format "spare %-22s %-18s (%8.2f, %8.2f) um  %s" $master [$best getName] \
    [expr {$sx / $::dbu}] [expr {$sy / $::dbu}] $purpose]
  return $best
}

# CONNECTIONS
set touched {}
# The flow holds the reset tree and shared tie nets, and the hold stays in
# the database, so a net loses it here before its pins change.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $iterm disconnect
    puts $::record "cut   [$old getName] from [clean [$inst getName]]/$pin"
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched [$net getName] 1
  puts $::record "join  [$net getName] to [clean [$inst getName]]/$pin"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name 1
  return $net
}

# THE EXISTING LOGIC
set enables [lmap inst [$block getInsts] {
  if {[regexp {^u_regs\.cfg_enable\[(\d+)\]} [clean [$inst getName]] -> c]} {set c} else continue
}]
set channels [llength $enables]
set half [expr {$channels / 2}]
if {$channels < 2} { error "eco: found $channels channel enables" }
puts "eco: $channels channels"

set data3 [pin_net [find_inst {^u_regs\.data\[3\]}] Q]
set address {}
foreach bit {0 1 2} {
  lappend address [pin_net [find_inst "^u_regs\\.address\\\[$bit\\\]"] Q]
}

# Load select of each channel's control register, from its enable bit.
set load_select {}
for {set c 0} {$c < $channels} {incr c} {
  set flop [find_inst "^u_regs\\.cfg_enable\\\[$c\\\]"]
  lassign [load_pairs $flop] cell keep_pin load_pair
  set keep [pin_net $cell $keep_pin]
  set select ""
  foreach pin $load_pair {
    set net [pin_net $cell $pin]
    if {[made_from $net $keep 1] && [source_net $net] ne [source_net $keep]} { set select $net }
  }
  if {$select eq ""} { error "eco: no load select opposite the keep select of channel $c" }
  lappend load_select $select
  lappend enable_flops $flop
}

# Decode of the control addresses in the second read-select stage, paired
# with each select_control bit.
set decode ""
foreach bit {0 1 2} {
  set q [source_net [pin_net [find_inst "^u_regs\\.select_control\\\[$bit\\\]"] Q]]
  set partner ""
  foreach iterm [$q getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {![string match sg13g2_a22oi_* [master_of $cell]]} continue
    set pin [[$iterm getMTerm] getName]
    set other [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
    set partner [source_net [pin_net $cell $other]]
  }
  if {$partner eq ""} { error "eco: no decode beside select_control\[$bit\]" }
  if {$decode ne "" && $partner ne $decode} { error "eco: select_control bits see different decodes" }
  set decode $partner
}

# Bit 3 of the read word, at the load of read_data[3].
set read_flop [find_inst {^u_regs\.read_data\[3\]}]
lassign [load_pairs $read_flop] read_cell read_keep read_pair
set step3 [pin_net [find_inst {^u_regs\.select_step\[3\]}] Q]
set word_pin ""
foreach pin $read_pair {
  if {[cone_reaches [pin_net $read_cell $pin] $step3 4]} { set word_pin $pin }
}
if {$word_pin eq ""} { error "eco: bit 3 of the read word not found at [clean [$read_cell getName]]" }
set word3 [pin_net $read_cell $word_pin]

# Each servo gate's enable is settle or the core reset, either as
# NAND(reset, !settle) or as OR(settle, !reset) where the reset tree gives
# the complement.
set servo {}
for {set c 0} {$c < $channels} {incr c} {
  set unit [expr {$c < $half ? "west" : "east"}]
  set k [expr {$c % $half}]
  set gate [find_inst "^u_sideband_$unit\\.g_channel\\\[$k\\\]\\.u_servo_gate\\.u_gate\\.u_cell\$"]
  set settle [source_net [pin_net [find_inst "^u_sideband_$unit\\.g_channel\\\[$k\\\]\\.settle"] Q]]
  set cell [[driver [pin_net $gate GATE]] getInst]
  set settle_pin ""
  foreach pin {A B} {
    set net [source_net [pin_net $cell $pin]]
    if {[string match sg13g2_nand2_* [master_of $cell]]} {
      set iterm [driver $net]
      if {$iterm ne "" && [string match sg13g2_inv_* [master_of [$iterm getInst]]] &&
          [source_net [pin_net [$iterm getInst] A]] eq $settle} {
        set settle_pin $pin
        set form nand
      }
    } elseif {[string match sg13g2_or2_* [master_of $cell]] && $net eq $settle} {
      set settle_pin $pin
      set form or
    }
  }
  if {$settle_pin eq ""} {
    error "eco: the servo gate of channel $c is enabled by [master_of $cell] without settle"
  }
  lappend servo [list $gate $cell $settle_pin $form]
}

# TIMING BEFORE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/start.spef
read_spef $results/start.spef

proc net_slack {net} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay max -group_path_count 1]
  if {![llength $paths]} { return "untimed" }
  format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]
}
set watched [concat [list $data3 $decode $word3] $address $load_select]
foreach item $servo {
  lassign $item gate cell pin form
  lappend watched [pin_net $cell $pin] [pin_net $gate GATE]
}
set slack_before {}
foreach net $watched {
  dict set slack_before [$net getName] [net_slack $net]
}

# THE CHANGE
global_route -start_incremental

# Write data bit 3 and the address bits already drive up to 7 loads each,
# and Liberty allows 8, so their new loads hang on a spare buffer beside
# the new cells.
proc tap {net near purpose} {
  set buffer [take_spare sg13g2_buf_4 $near $purpose]
  set out [new_net eco_tap_[regsub -all {[^A-Za-z0-9]+} [clean [$net getName]] _]]
  join_pin $buffer A $net
  join_pin $buffer X $out
  return $out
}
set data3_tap [tap $data3 [lindex $enable_flops 0] "write data bit 3 to the hold registers"]

# Hold register, write multiplexer and the buffer towards the sideband
# unit, for each channel.
set hold_q {}
for {set c 0} {$c < $channels} {incr c} {
  set anchor [lindex $enable_flops $c]
  set flop [take_spare sg13g2_sdfrbpq_1 $anchor "register u_regs.cfg_hold\[$c\]"]
  set mux [take_spare sg13g2_mux2_1 $flop "hold\[$c\] write multiplexer"]
  set buffer [take_spare sg13g2_buf_4 $flop "hold\[$c\] buffer to the sideband unit"]
  set q [pin_net $flop Q]
  set d [new_net eco_hold_next_$c]
  join_pin $mux X $d
  join_pin $flop D $d
  join_pin $mux A0 $q
  join_pin $mux A1 $data3_tap
  join_pin $mux S [lindex $load_select $c]
  set far [new_net eco_hold_$c]
  join_pin $buffer A $q
  join_pin $buffer X $far
  lappend hold_q $q

  # Servo gate enable: NAND(reset, !settle | hold) or OR(settle & !hold,
  # !reset). The multiplexer keeps its A1 input on its own tie-low cell.
  lassign [lindex $servo $c] gate cell pin form
  set term [pin_net $cell $pin]
  set enable [new_net eco_settle_hold_$c]
  if {$form eq "nand"} {
    set or [take_spare sg13g2_or2_1 $gate "servo gate enable of channel $c, !settle or hold"]
    join_pin $or A $term
    join_pin $or B $far
    join_pin $or X $enable
  } else {
    set mux [take_spare sg13g2_mux2_1 $gate "servo gate enable of channel $c, settle and not hold"]
    if {![tied_low [pin_net $mux A1]]} {
      error "eco: [$mux getName]/A1 is not tied low"
    }
    join_pin $mux A0 $term
    join_pin $mux S $far
    join_pin $mux X $enable
  }
  join_pin $cell $pin $enable
}

# Readback: select_control[3] takes hold[address[2:0]], 0 for addresses of
# channels that do not exist, and joins bit 3 of the read word under the
# control decode.
set select [take_spare sg13g2_sdfrbpq_1 [find_inst {^u_regs\.select_control\[0\]}] "register u_regs.select_control\[3\]"]
# The RTL's read-select registers have no reset, so the spare flop's reset
# pin moves from the reset tree to the nearest spare tie-high cell that
# has room.
set best ""
lassign [$select getLocation] x y
foreach net [$block getNets] {
  set iterm [driver $net]
  if {$iterm eq "" || [master_of [$iterm getInst]] ne "sg13g2_tiehi"} continue
  if {![string match spare_* [[$iterm getInst] getName]]} continue
  if {[llength [$net getITerms]] > $tie_fanout} continue
  lassign [[$iterm getInst] getLocation] tx ty
  set distance [expr {abs($tx - $x) + abs($ty - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} { error "eco: no spare tie-high cell with room" }
join_pin $select RESET_B $best

set address_taps [lmap net $address bit {0 1 2} {tap $net $select "address bit $bit to the readback select"}]
set level $hold_q
foreach bit {0 1 2} {
  set next {}
  for {set i 0} {$i < [llength $level]} {incr i 2} {
    set low [lindex $level $i]
    set high [lindex $level [expr {$i + 1}]]
    set mux [take_spare sg13g2_mux2_1 $select "readback select, address bit $bit, input $i"]
    set out [new_net eco_readback_${bit}_$i]
    join_pin $mux A0 $low
    if {$high ne ""} {
      join_pin $mux A1 $high
    } elseif {![tied_low [pin_net $mux A1]]} {
      error "eco: [$mux getName]/A1 is not tied low"
    }
    join_pin $mux S [lindex $address_taps $bit]
    join_pin $mux X $out
    lappend next $out
  }
  set level $next
}
if {[llength $level] != 1} { error "eco: readback select did not end in one net" }
join_pin $select D [lindex $level 0]

set aoi [take_spare sg13g2_a21oi_1 $read_flop "read word bit 3 with the control decode"]
set inverter [take_spare sg13g2_inv_1 $read_flop "read word bit 3, polarity"]
set merged_n [new_net eco_word3_n]
set merged [new_net eco_word3]
join_pin $aoi A1 $decode
join_pin $aoi A2 [pin_net $select Q]
join_pin $aoi B1 $word3
join_pin $aoi Y $merged_n
join_pin $inverter A $merged_n
join_pin $inverter Y $merged
join_pin $read_cell $word_pin $merged

# Every touched net stays within Liberty's fanout limit.
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} continue}]]
  if {$loads > $reset_fanout} {
    error "eco: $name drives $loads pins, more than $reset_fanout"
  }
}

# ROUTING
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires taken up"
global_route -end_incremental
detailed_route -output_drc $results/metal_eco_drc.rpt -verbose 1
check_antennas -report_file $results/metal_eco_antennas.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# TIMING AFTER
set stage final
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
puts $record ""
puts $record "worst setup slack through each touched net, before and after (ns)"
foreach net $watched {
  set name [$net getName]
  puts $record [format "%-40s %8s %8s" $name [dict get $slack_before $name] [net_slack $net]]
}
foreach name [lsort [dict keys $touched]] {
  if {![string match eco_* $name]} continue
  puts $record [format "%-40s %8s %8s" $name new [net_slack [$block findNet $name]]]
}
close $record
source flow/report_timing.tcl
source flow/report_clocks.tcl
