# Nine chains, stitched by location after global placement: scan_in[i] to
# scan_out[i] through the clk_core flops, ring_scan_in to ring_scan_out
# through the clk_ring flops. A synchronizer's stages stay together in the
# order of its pipeline, so that a first stage feeds only its second stage.
# The clone stage stitches the chains again, with every register copy right
# after its original, so that the chains stay balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
proc clock_root {iterm} {
  set seen 0
  while {$seen < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set iterm $candidate; break }
    }
    if {$iterm eq ""} { return "" }
    incr seen
  }
  return ""
}

# UNITS
# A unit is one flop, all stages of one synchronizer in stage order, or a
# register followed by its copies.
set units {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk_core clk_ring}} {
    error "scan flop [$inst getName] has no clock from a port ($domain)"
  }
  set name [string map {\\ {}} [$inst getName]]
  set key $name
  regexp $sync_regexp $name -> key
  if {[regexp {^(.*)_copy\d+(\$_[A-Z0-9_]+_)?$} $name -> base tag]} {
    set key $base$tag
  }
  set members {}
  if {[dict exists $units $domain $key]} {
    set members [dict get $units $domain $key]
  }
  dict set units $domain $key [linsert $members end $inst]
}

proc unit_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The original sorts ahead of its copies, since "$" comes before "_".
proc stage_order {insts} {
  set named [lmap inst $insts {list [string map {\\ {}} [$inst getName]] $inst}]
  lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}
}

# ORDER
# Core units are cut into vertical stripes of equal flop count, one stripe
# a chain. Each chain runs down the west half of its stripe and back up the
# east half, so both ends lie near the north edge with the scan ports.
# The flops behind one bank gate follow each other, at the place of their
# centroid, because a shift path between two gated branches takes the
# skew between them and needs hold cells.
proc order_half {entries direction} {
  set sums {}
  foreach entry $entries {
    set bank [lindex $entry 3]
    if {$bank eq ""} continue
    dict lappend sums $bank [lindex $entry 2]
  }
  set keyed {}
  foreach entry $entries {
    set bank [lindex $entry 3]
    set y [lindex $entry 2]
    if {$bank ne ""} {
      set ys [dict get $sums $bank]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    lappend keyed [list $y $bank [lindex $entry 2] $entry]
  }
  set keyed [lsort -real $direction -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -real $direction -index 0 $keyed]
  lmap item $keyed {lindex $item 3}
}

proc order_stripe {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set down [order_half [lrange $entries 0 [expr {$half - 1}]] -decreasing]
  set up [order_half [lrange $entries $half end] -increasing]
  concat $down $up
}

proc split_chains {entries count} {
  set entries [lsort -real -index 1 $entries]
  set total 0
  foreach entry $entries { incr total [llength [lindex $entry 0]] }
  set chains {}
  set chain {}
  set filled 0
  set index 1
  foreach entry $entries {
    lappend chain $entry
    incr filled [llength [lindex $entry 0]]
    if {$index < $count && $filled >= $index * $total / double($count)} {
      lappend chains [order_stripe $chain]
      set chain {}
      incr index
    }
  }
  lappend chains [order_stripe $chain]
  return $chains
}

# A unit behind a bank or channel gate is known by the gate's clock net.
proc unit_bank {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      return [$net getName]
    }
  }
  return ""
}

proc unit_entries {units} {
  set entries {}
  dict for {key insts} $units {
    set insts [stage_order $insts]
    lassign [unit_place $insts] x y
    lappend entries [list $insts $x $y [unit_bank [lindex $insts 0]]]
  }
  return $entries
}

# STITCH
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::scan_nets]"]
    $q connect $net
  }
  return $net
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dangling $input }
}

proc buffer_cell {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Buffers and inverters left without loads by a new stitch are removed,
# back to the first cell that still drives something.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![buffer_cell [$driver getInst]]} return
  set input [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { remove_unloaded $input }
}

# A stitched chain starts on the net at its first flop's SCD, behind the
# port buffers, or on the port net itself before the first stitch.
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $net }
      if {[buffer_cell [$iterm getInst]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal]} { set next [$pin getNet] }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc stitch {entries head} {
  set net $head
  set count 0
  foreach entry $entries {
    foreach inst [lindex $entry 0] {
      set scan_input [$inst findITerm SCD]
      set old [$scan_input getNet]
      if {$old ne "NULL" && $old ne $net} { lappend ::scan_old_nets [$old getName] }
      $scan_input connect $net
      set net [q_net $inst]
      incr count
    }
  }
  return [list $count $net]
}

# The scan output was tied low in the RTL until the first stitch. Later the
# port keeps the buffer in front of it, which takes the new last flop.
proc chain_tail {port net} {
  set port [[ord::get_db_block] findBTerm $port]
  set tied [$port getNet]
  set driver [net_driver $tied]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    # The buffer held its own tie cell until now; that tie is removed once
    # it has no load.
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    $input connect $net
    if {$old ne "NULL" && $old ne $net} { lappend ::scan_old_nets [$old getName] }
    return
  }
  $port disconnect
  remove_dangling $tied
  $port connect $net
}

set scan_nets 0
set scan_old_nets {}
set chains {}
set index 0
foreach chain [split_chains [unit_entries [dict get $units clk_core]] $scan_chains_core] {
  lappend chains $chain "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
lappend chains [order_stripe [unit_entries [dict get $units clk_ring]]] ring_scan_in ring_scan_out

# Every head is found before the first chain is stitched again, since the
# net at an old head's SCD is freed once that flop moves.
set heads [lmap {chain in out} $chains {chain_head $in}]
set lengths {}
foreach {chain in out} $chains head $heads {
  lassign [stitch $chain $head] length tail
  chain_tail $out $tail
  lappend lengths $length
}
foreach name [lsort -unique $scan_old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { remove_unloaded $net }
}
puts "scan: chain lengths $lengths"
