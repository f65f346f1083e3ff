# One session for each view: VIEW names it, and CORNER the corner of a
# timing model.
set view $::env(VIEW)
if {$view eq "lib"} {
  set only_corner $::env(CORNER)
}
set stage_input $::env(FLOW_RESULTS)/final.odb
source flow/setup.tcl
set ::clock_tree_built 1

# CONSTRAINTS
# The timing models are written without the port drivers, which belong to
# the slow library and would be counted into every arc of the model.
if {$view eq "lib"} {
  set file [open $::env(FLOW_SDC)]
  set lines [split [read $file] \n]
  close $file
  set file [open $results/views_${only_corner}.sdc w]
  puts $file [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
  close $file
  read_sdc $results/views_${only_corner}.sdc
} elseif {$view eq "sdc"} {
  read_sdc $::env(MODE_SDC)
} else {
  read_constraints
}
set_propagated_clock [all_clocks]

# VIEWS
define_process_corner -ext_model_index 0 X
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  }
  lib {
    extract_corners views_$only_corner
    write_timing_model -corner $only_corner -library_name ${top}_$only_corner -cell_name $top $::env(VIEW_FILE)
  }
  spef {
    # The hand-off SPEF holds the typical capacitance, from which sign-off
    # scales each corner.
    dict for {layer ohms} $cut_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(VIEW_FILE)
  }
  sdc {
    write_sdc $::env(VIEW_FILE)
  }
  verilog {
    write_verilog $::env(VIEW_FILE)
  }
}
