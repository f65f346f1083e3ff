# One session for each view: VIEW names it, CORNER the corner of a timing
# model or SPEF, and MODE and MODE_SDC the mode of a timing model or SDC.
set view $::env(VIEW)
set view_file $::env(VIEW_FILE)
if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  error "views: LEVEL does not name the level"
}
set level $::env(LEVEL)
if {![info exists ::env(VIEW_SOURCE)] || $::env(VIEW_SOURCE) eq ""} {
  error "views: VIEW_SOURCE does not name the source run"
}
if {$view in {lib spef}} {
  set only_corner $::env(CORNER)
}

# HEADER
# Each view starts with a comment naming its level, corner, mode, Liberty
# release and source run. The tool's own first lines follow it.
proc view_header {style lines} {
  switch $style {
    liberty { return "/*\n[join [lmap line $lines {string cat " * " $line}] \n]\n */\n" }
    slash   { return [join [lmap line $lines {string cat "// " $line \n}] ""] }
    hash    { return [join [lmap line $lines {string cat "# " $line \n}] ""] }
  }
}

proc header_lines {} {
  global level only_corner liberty_release
  set lines [list "Level: $level"]
  if {[info exists only_corner]} {
    lappend lines "Corner: $only_corner"
  }
  if {[info exists ::env(MODE)]} {
    lappend lines "Mode: $::env(MODE)"
  }
  lappend lines "Liberty: kit tree, release $liberty_release"
  lappend lines "Source: $::env(VIEW_SOURCE)"
  if {[info exists only_corner] && $only_corner eq "fast"} {
    lappend lines "The SRAM's fast model is characterized at -55 C, the standard cells' at -40 C."
  }
  return $lines
}

proc put_header {style path} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file [view_header $style [header_lines]]
  puts -nonewline $file $text
  close $file
}

# SPEF
# The flow extracts once and writes each corner with its capacitance scale
# in the unit line. The hand-off SPEF carries the scaled values under the
# standard unit, since not every reader applies a scaled unit.
proc scale_last {line scale} {
  set at [string last " " $line]
  return "[string range $line 0 $at][format %.6g [expr {[string range $line $at+1 end] * $scale}]]"
}

if {$view eq "spef"} {
  source flow/config.tcl
  set source $::env(FLOW_RESULTS)/final_$only_corner.spef
  set in [open $source]
  set scale ""
  while {$scale eq "" && [gets $in line] >= 0 && ![string match {\*D_NET *} $line]} {
    if {[string match {\*C_UNIT *} $line]} {
      if {[scan $line "*C_UNIT %f %s" scale unit] != 2 || $unit ne "PF"} {
        error "views: unexpected capacitance unit in $source: $line"
      }
    }
  }
  if {$scale eq ""} {
    error "views: no *C_UNIT line ahead of the nets in $source"
  }
  seek $in 0
  set out [open $view_file w]
  puts -nonewline $out [view_header slash [concat [header_lines] \
    [list "Capacitance: the typical extraction scaled by $scale, in the standard unit"]]]
  set in_cap 0
  set nets 0
  while {[gets $in line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} {
        set line "*C_UNIT 1 PF"
      }
      {\*D_NET *} {
        set line [scale_last $line $scale]
        set in_cap 0
        incr nets
      }
      {\*CAP} {
        set in_cap 1
      }
      {\*RES} - {\*CONN} - {\*INDUC} - {\*END} {
        set in_cap 0
      }
      default {
        if {$in_cap && $line ne ""} {
          set line [scale_last $line $scale]
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$nets} {
    error "views: no nets in $source"
  }
  puts "views: $nets nets of $source written to $view_file with capacitance scaled by $scale"
  exit
}

# DESIGN
# The views take their mode's constraints alone. The flow's own
# constraints are not read, and the scan enable that setup frees for the
# flow is held again by the mode.
set ::env(FLOW_SDC) /dev/null
set stage_input $::env(FLOW_RESULTS)/final.odb
source flow/setup.tcl
unset_path_exceptions -setup -from [get_ports scan_en]
set ::clock_tree_built 1
set scratch [expr {[info exists ::env(VIEW_SCRATCH)] ? $::env(VIEW_SCRATCH) : [file dirname $view_file]}]
set results $scratch

# CONSTRAINTS
# The timing models are written without the port drivers, which belong to
# the slow library and would be counted into every arc of the model.
if {$view eq "lib"} {
  set mode $::env(MODE)
  set file [open $::env(MODE_SDC)]
  set lines [split [read $file] \n]
  close $file
  set file [open $scratch/views_${only_corner}_$mode.sdc w]
  puts $file [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
  close $file
  read_sdc $scratch/views_${only_corner}_$mode.sdc
  set_propagated_clock [all_clocks]
} elseif {$view eq "sdc"} {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}

# VIEWS
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $view_file
    put_header hash $view_file
  }
  lib {
    set extraction views_${only_corner}_$mode
    extract_corners $extraction
    write_timing_model -corner $only_corner -library_name ${level}_${only_corner}_$mode -cell_name $top $view_file
    put_header liberty $view_file
    file delete $scratch/$extraction.spef $scratch/${extraction}_$only_corner.spef
  }
  sdc {
    write_sdc $view_file
    put_header hash $view_file
  }
  verilog {
    write_verilog $view_file
    put_header slash $view_file
  }
  default {
    error "views: no view $view"
  }
}
