source flow/config.tcl
if {[info exists only_corner]} {
  set corners [dict filter $corners key $only_corner]
}

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
set results $::env(FLOW_RESULTS)
if {[info exists stage_input] && [string match *.odb $stage_input]} {
  read_db $stage_input
} else {
  read_verilog $::env(NETLIST)
  link_design $top
}

# CONSTRAINTS
# A query that matches nothing stops the flow, so that a constraint can't
# drop out silently after a rename in the RTL.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {"-quiet" ni $options && "-of_objects" ni $options && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [flow_QUERY -quiet {*}$options [list $pattern]]]} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    flow_QUERY {*}$args
  }]
}

# Leave the scan enable free in the flow so that the shift paths get hold
# repair. The sign-off modes hold it at 0 and 1, so it never switches in a
# timed cycle, and its own setup into the clk_ring flops is not checked.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
read_constraints

# RESET TREE
# The planned reset tree (flow/reset_tree.tcl) is held through every
# later repair. Its leaf nets stay free.
if {$reset_tree ne "" && [info exists stage] && $stage in {repair clone cts route eco}} {
  set held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match reset_* [$inst getName]]} { lappend held_cells [$inst getName] }
  }
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^reset_(tree_[1-9]|tree_trunk|complement|pin)} [$net getName]]} { lappend held_nets [$net getName] }
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  puts "reset tree: [llength $held_cells] cells and [llength $held_nets] nets held"
}

# TIE NETS
# Every tie cell and its net are held from placement on, so that no repair
# buffers, inverts or moves a constant. Each later stage compares its tie
# nets before it writes its database with those it read, and stops on a
# change.
proc tie_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { set inst } else continue
  }
}

proc tie_state {} {
  set state {}
  foreach inst [tie_cells] {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || [[[$load getInst] getMaster] getName] eq $::antenna_diode} continue
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [lsort $loads]]
  }
  return $state
}

# The dont_touch marks are set on the database objects, as set_dont_touch
# does, because the copies' tie names hold brackets that a query would
# read as a pattern.
proc tie_hold {} {
  set cells 0
  set nets 0
  foreach inst [tie_cells] {
    $inst setDoNotTouch 1
    incr cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr nets
      }
    }
  }
  puts "ties: $cells tie cells and $nets tie nets held"
}

proc tie_check_held {before} {
  set after [tie_state]
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
      puts "ties: $name changed from $state to [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]"
      incr changed
    }
  }
  set added 0
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} { incr added }
  }
  puts "ties: $::stage left [dict size $before] tie cells, $changed changed, $added added"
  if {$changed} {
    error "ties: $changed tie nets changed in stage $::stage"
  }
}

# Repairs and legalization move the loads of a held tie, so every stage
# moves each tie cell of the logic back to the middle of its loads before
# its last legalization. Only the cell moves: its net and loads stay. A
# tie of macro pins keeps its row (or, beside a turned macro, its column)
# next to the pin edge.
proc tie_centre {} {
  set moved 0
  foreach inst [tie_cells] {
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    set us {}
    set vs {}
    set macro 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] found x y
        if {!$found} continue
        if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
        lappend us [expr {$x + $y}]
        lappend vs [expr {$x - $y}]
      }
    }
    if {![llength $us]} continue
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
    set master [$inst getMaster]
    set x [expr {round(($u + $v) / 2 - [$master getWidth] / 2)}]
    set y [expr {round(($u - $v) / 2 - [$master getHeight] / 2)}]
    if {$macro && $::sram_arrangement eq "row"} {
      set x [lindex [$inst getLocation] 0]
    } elseif {$macro} {
      set y [lindex [$inst getLocation] 1]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "ties: $moved tie cells moved to the middle of their loads"
}

if {[info exists stage] && $stage in {repair clone cts route eco}} {
  tie_hold
  set ties_read [tie_state]
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# One extraction of the routed layout, written once for each loaded corner
# with that corner's capacitance scale and read by corner.
proc extract_corners {name} {
  global cut_resistance extraction_scale corners rcx_rules results
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/$name.spef
  set file [open $results/$name.spef]
  set text [read $file]
  close $file
  foreach corner [dict keys $corners] {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $extraction_scale $corner] PF"]
    if {$scaled eq $text} {
      error "extract_corners: no *C_UNIT 1 PF line in $results/$name.spef"
    }
    set file [open $results/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $results/${name}_$corner.spef
  }
}
set_dont_use $dont_use
