# write_timing_model leaves set_timing_derate out of a model. The level above
# derates a view's delay arcs as cells of its own, but never the tile's data
# and clock paths behind an input's setup or hold arc, which flat timing
# derates (38.7 ps on tout_ready into the output skid buffer at 888.9 ps).
# Each input constraint of the view written by block_abstract.tcl therefore
# moves by the difference between the worst slack from that pin with and
# without the constraints' derates.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
set view $::env(ABSTRACT_OUT)/${design}_$corner.lib

set ::clock_tree_built [expr {[info exists ::env(ABSTRACT_CLOCK_TREE)] && $::env(ABSTRACT_CLOCK_TREE)}]
rename ::set_driving_cell ::abstract_set_driving_cell
proc ::set_driving_cell {args} {}

# each derate is kept, to be set back to 1 later
set ::derates {}
rename ::set_timing_derate ::abstract_set_timing_derate
proc ::set_timing_derate {args} {
  lappend ::derates $args
  uplevel 1 [list ::abstract_set_timing_derate {*}$args]
}
read_sdc $::env(ABSTRACT_SDC)
rename ::set_timing_derate ""
rename ::abstract_set_timing_derate ::set_timing_derate
rename ::set_driving_cell ""
rename ::abstract_set_driving_cell ::set_driving_cell
if {![llength $::derates]} {
  error "abstract_ocv: $::env(ABSTRACT_SDC) sets no derate"
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# constraints of the written view: pin, related clock, check, edge, line
set lib_file [open $view]
set lines [split [read $lib_file] \n]
close $lib_file
set constraints {}
set pin ""
set check ""
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;} $line -> check]} {
  } elseif {[regexp {^\s*timing_type\s*:} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    lappend constraints [list $pin $related $check $edge [expr {$index + 1}]]
  } elseif {$check ne "" && [regexp {_constraint\(} $line]} {
    error "abstract_ocv: constraint table that is not scalar on $pin: $line"
  }
  incr index
}
if {![llength $constraints]} {
  error "abstract_ocv: no setup or hold constraint in $view"
}

# Input delays of zero from the related clock leave only the tile's own
# paths in each slack.
foreach item $constraints {
  lassign $item pin related
  set clock [get_clocks -quiet $related]
  if {![llength $clock]} {
    error "abstract_ocv: $pin is checked against $related, which is no clock"
  }
  set_input_delay 0 -clock $clock [get_ports $pin]
}

proc worst_slack {pin check edge} {
  set path_delay [expr {$check eq "setup_rising" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $path_delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "abstract_ocv: no constrained path from $pin ($check, $edge)"
  }
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach item $constraints {
  lassign $item pin related check edge
  set derated($pin,$check,$edge) [worst_slack $pin $check $edge]
}
foreach derate $::derates {
  set flags {}
  set objects {}
  set value_seen 0
  foreach word $derate {
    if {$value_seen} {
      lappend objects $word
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      set value_seen 1
    }
  }
  set_timing_derate {*}$flags 1.0 {*}$objects
}
foreach item $constraints {
  lassign $item pin related check edge
  set plain($pin,$check,$edge) [worst_slack $pin $check $edge]
}

# move each scalar constraint; the view's times are in ps
set largest 0.0
foreach item $constraints {
  lassign $item pin related check edge line_index
  set delta [expr {($plain($pin,$check,$edge) - $derated($pin,$check,$edge)) * 1e12}]
  if {$delta < -0.05} {
    error "abstract_ocv: derates relax $check of $pin ($edge) by [format %.2f [expr {-$delta}]] ps"
  }
  set line [lindex $lines $line_index]
  if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
    error "abstract_ocv: unexpected line after the $edge constraint of $pin: $line"
  }
  lset lines $line_index [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
  if {$delta > $largest} {
    set largest $delta
    set largest_item "$pin $check $edge"
  }
}

set lib_file [open $view w]
puts -nonewline $lib_file [join $lines \n]
close $lib_file
puts "abstract_ocv: [llength $constraints] constraints moved, at most [format %.2f $largest] ps ($largest_item)"
