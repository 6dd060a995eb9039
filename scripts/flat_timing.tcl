set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set label "flat_timing $level $mode $corner"
source [file join [file dirname [info script]] sta_level.tcl]

proc path_start {path_end} {
  get_full_name [[[$path_end path] start_path] pin]
}

# the pins or ports that check_setup lists; a loop is listed pin by pin
# with its cut point and a rule below it
proc listed {flag} {
  set found {}
  foreach line [split [captured "check_setup -verbose $flag"] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![regexp {^-+$} $name]} {
      lappend found $name
    } elseif {[string trim $line] ni {"" "| loop cut point"} && ![regexp {^\s+-+$} $line]
              && ![regexp {^Warning: There (is|are) \d+ } $line]} {
      stop "unparsed line of check_setup $flag: $line"
    }
  }
  return [lsort -unique $found]
}

# true for a pin or port that only a set_max_delay bounds, as an
# asynchronous input is
proc bounded {name way} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return 0
  }
  foreach path [find_timing_paths $way $object -path_delay max -group_path_count 1] {
    if {[$path is_path_delay] && ![$path is_unconstrained]} {
      return 1
    }
  }
  return 0
}

# inputs: the sign-off runs' own layout and parasitics
set tile_run $::env(FLAT_TILE_RUN)
set trunk_run $::env(FLAT_TRUNK_RUN)
set libs $::env(STA_LIBS_$corner)
if {$level eq "trunk"} {
  set top npu_trunk
  set netlists [list $tile_run/layout/final.v $trunk_run/layout/final.v]
  set spefs [list $tile_run/parasitics/$corner.spef $trunk_run/parasitics/$corner.spef]
} elseif {$level eq "tile"} {
  set top npu_tile
  set netlists [list $tile_run/layout/final.v]
  set spefs [list $tile_run/parasitics/$corner.spef]
} else {
  stop "unknown level $level"
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  stop "clocks must be propagated or ideal, not $::env(FLAT_CLOCKS)"
}
set sdc constraints/$level.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
need [concat $libs $netlists $spefs $sdc]
file mkdir $out

read_libraries $libs $out
link_level $top $netlists

# parasitics, the tile's once for each instance
lassign $spefs tile_spef trunk_spef
if {$level eq "trunk"} {
  set tiles [get_cells -filter "ref_name == npu_tile" *]
  if {[llength $tiles] != 8} {
    stop "expected 8 npu_tile instances, found [llength $tiles]"
  }
  read_parasitics $trunk_spef
  foreach tile $tiles {
    read_parasitics -path [get_full_name $tile] $tile_spef
  }
} else {
  set tiles {}
  read_parasitics $tile_spef
}
set dangling [check_annotation $out/annotation.rpt]
puts "$label: parasitics read, $dangling dangling drivers without a net"

# Constraints as sign-off reads them, with the clock tree built. A database
# from before the tree is timed with ideal clocks instead.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
unset -nocomplain ::env(SCAN_EN_FREE)
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "$label: ideal clocks"
}

foreach flag {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay} {
  set names [listed $flag]
  if {[llength $names]} {
    fail "check_setup $flag: [llength $names] items, [join [lrange $names 0 4] {, }]"
  }
}
foreach flag {-unconstrained_endpoints -no_input_delay} way {-to -from} {
  set open {}
  foreach name [listed $flag] {
    if {[bounded $name $way]} {
      puts "$label: $name is bounded by set_max_delay alone"
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    fail "check_setup $flag: [llength $open] items, [join [lrange $open 0 4] {, }]"
  }
}

# slack over the whole design
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts "$label: setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
puts "$label: hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"

report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.rpt
foreach check {max min} name {setup hold} {
  foreach path [lrange [find_timing_paths -path_delay $check -group_path_count 3 -sort_by_slack] 0 2] {
    puts [format "%s: worst %s %8s ps  %s -> %s" $label $name [ps [$path slack]] \
      [path_start $path] [get_full_name [$path pin]]]
  }
}

# hold inside each tile instance, and inside the tile timed alone
if {$level eq "trunk"} {
  set blocks $tiles
} else {
  set blocks [list ""]
}
foreach block $blocks {
  if {$block eq ""} {
    set name $top
    set cells [get_cells *]
  } else {
    set name [get_full_name $block]
    set cells [get_cells $name/*]
  }
  set paths [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]
  if {![llength $paths]} {
    fail "no hold path inside $name"
    continue
  }
  set path [lindex $paths 0]
  puts [format "%s: hold inside %s %s ps  %s -> %s" $label $name [ps [$path slack]] \
    [path_start $path] [get_full_name [$path pin]]]
}

# The tile alone is timed only for the comparison: its own sign-off run
# judges its slack.
if {$level eq "trunk" && $setup_wns < 0} {
  fail "setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
}
if {$level eq "trunk" && $hold_wns < 0} {
  fail "hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
}

finish
