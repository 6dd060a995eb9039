set failures {}

proc fail {text} {
  global failures label
  puts "FAIL $label: $text"
  lappend failures $text
}

proc stop {text} {
  global label
  puts "FAIL $label: $text"
  puts "$label: FAIL"
  exit 1
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "$label: FAIL"
    exit 1
  }
  puts "$label: PASS"
  exit 0
}

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$command: $message"
  }
  return $text
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc need {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      stop "missing file $path"
    }
  }
}

# The kit's clock gate loses its rising edge in OpenSTA once ENA or SE is
# held at 1 (scan_en in shift), which would leave the gated registers
# untimed. A copy of the library in the output folder drops the condition
# on that arc.
proc read_libraries {paths out} {
  foreach path $paths {
    if {[string match *_SEQ_* [file tail $path]]} {
      set handle [open $path]
      set text [read $handle]
      close $handle
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set path [file join $out [file tail $path]]
        set handle [open $path w]
        puts -nonewline $handle $text
        close $handle
      }
    }
    read_liberty $path
  }
}

proc link_level {top netlists} {
  global label
  foreach path $netlists {
    read_verilog $path
  }
  if {[catch {link_design $top} message]} {
    stop "cannot link $top: $message"
  }
  set unlinked {}
  set instances [get_cells -hierarchical *]
  foreach inst $instances {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  if {[llength $unlinked]} {
    stop "[llength $unlinked] instances have no library cell: [join [lrange $unlinked 0 4] {, }]"
  }
  puts "$label: linked $top, [llength $instances] instances"
}

proc read_parasitics {args} {
  if {[catch {read_spef {*}$args} message]} {
    stop "cannot read_spef $args: $message"
  }
}

# Every driver with a load must be annotated. A dangling output (the tree
# builder's dummy loads) or an unconnected input port has no net to extract.
proc check_annotation {report} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set handle [open $report w]
  puts $handle $text
  close $handle
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
          $text -> count names partial partial_names]} {
    stop "unparsed report_parasitic_annotation, see $report"
  }
  set missing {}
  set dangling 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr dangling
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] != $count - $dangling} {
    stop "unparsed driver list of report_parasitic_annotation, see $report"
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers without parasitics ([join [lrange $missing 0 2] {, }]), see $report"
  }
  if {$partial} {
    set first [lrange [split [string trim $partial_names] \n] 0 2]
    fail "$partial drivers partly annotated ([join [lmap name $first {string trim $name}] {, }]), see $report"
  }
  return $dangling
}
