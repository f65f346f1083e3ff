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
    read_liberty -corner $corner $kit_root/$lib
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
# Tie cells shared by macro pins (flow/tie_merge.tcl) are held, since the
# repair otherwise gives each pin its own cell again.
if {[info exists stage] && $stage in {repair clone cts route eco}} {
  set held_ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 2} {
        lappend held_ties [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $held_ties]} {
    set_dont_touch [get_nets $held_ties]
  }
  puts "ties: [llength $held_ties] shared tie nets held"
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use
