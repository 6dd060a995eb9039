# Every DFFHQN becomes the SDFH of the same drive and flavor, with SE on the
# scan enable. SI is tied to the flop's own QN until the chains are stitched.
proc scan_swap {enable_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "scan_swap: no net $enable_name"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      set net [[$inst findITerm $term] getNet]
      if {$net eq "NULL"} {
        error "scan_swap: $name/$term is unconnected"
      }
      dict set nets $term $net
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      [$scan findITerm $term] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# the net that a port ends on, past the port buffer
proc port_head_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $bterm connect $net
  }
  while {1} {
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
      break
    }
    set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the input that feeds an output port, past the port buffer
proc port_tail_sink {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]]} {
      break
    }
    set sink [[[lindex $drivers 0] getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# flops by height, cut into equal bands
proc scan_bands {flops chains} {
  set by_y [lsort -integer -index 1 [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $flop $y $x
  }]]
  set total [llength $by_y]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend bands [lrange $by_y $first $last]
  }
  return $bands
}

# one band as a serpentine of strips that are strip_height tall
proc scan_serpentine {band strip_height} {
  if {![llength $band]} {
    return {}
  }
  set step [expr {round($strip_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bottom [lindex $band 0 1]
  set keyed [lmap entry $band {
    lassign $entry flop y x
    set strip [expr {($y - $bottom) / $step}]
    list $flop $strip [expr {$strip % 2 ? -$x : $x}]
  }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# Split the flops into equal horizontal bands, one a chain, and order each
# band in a serpentine of strips that are strip_height tall.
proc scan_order {chains strip_height} {
  return [lmap band [scan_bands [scan_flops] $chains] {
    scan_serpentine $band $strip_height
  }]
}

# Each chain runs through a band of the flops west of split_x, then through
# a band of those east of it, so that it crosses the line once. A serpentine
# over the whole width would cross a barrier at split_x (the tile's macro
# columns) twice in every strip.
proc scan_order_by_side {chains strip_height split_x} {
  set split [expr {round($split_x * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set west {}
  set east {}
  foreach flop [scan_flops] {
    if {[lindex [$flop getLocation] 0] < $split} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order {}
  foreach west_band [scan_bands $west $chains] east_band [scan_bands $east $chains] {
    lappend order [concat [scan_serpentine $west_band $strip_height] [scan_serpentine $east_band $strip_height]]
  }
  return $order
}

# connect each chain from scan_in[i] through its flops to scan_out[i]
proc scan_stitch {order in_format out_format} {
  set chain 0
  foreach flops $order {
    set previous [port_head_net [format $in_format $chain]]
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set sink [port_tail_sink [format $out_format $chain]]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous
    remove_undriven_tie $old
    incr chain
  }
}

# drop a tie cell and its net once nothing reads them
proc remove_undriven_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc write_scan_chains {order path} {
  set out [open $path w]
  set chain 0
  foreach flops $order {
    puts $out "chain $chain [llength $flops]"
    foreach flop $flops {
      puts $out "  [$flop getName]"
    }
    incr chain
  }
  close $out
}
