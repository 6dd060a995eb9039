source [file join [file dirname [info script]] .. lib scan.tcl]

# the scan flops that a clock reaches
proc trunk_clock_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# the first stage of a synchronizer, which must never drive scan_out
proc trunk_sync_first {flop} {
  return [string match */u_sync/meta* [$flop getName]]
}

# connect trunk chain first + k from its scan_in through its flops to its
# scan_out, as scan_stitch does for chains counted from 0
proc trunk_scan_stitch {order first} {
  set chain $first
  foreach flops $order {
    if {[trunk_sync_first [lindex $flops end]]} {
      utl::error FLW 922 "chain $chain would end on the synchronizer stage [[lindex $flops end] getName]"
    }
    set previous [port_head_net "scan_in\[$chain\]"]
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set sink [port_tail_sink "scan_out\[$chain\]"]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous
    remove_undriven_tie $old
    incr chain
  }
}

# Bands of equal flop count by height, one a chain, each running west to
# east through the strips and channels, up one and down the next, so that
# every chain starts near the west scan_in pins and ends near the east
# scan_out pins.
proc trunk_scan_order {flops chains} {
  set rights [lmap position [trunk::positions] {lindex $position 1}]
  set order {}
  foreach band [scan_bands $flops $chains] {
    set keyed [lmap entry $band {
      lassign $entry flop y x
      set position 0
      while {$position < 8 && $x >= [lindex $rights $position]} {
        incr position
      }
      list $flop $position [expr {$position % 2 ? -$y : $y}]
    }]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set flops_in_order [lmap entry $keyed {lindex $entry 0}]

    # a synchronizer's first stage never drives scan_out
    if {[llength $flops_in_order] > 1 && [trunk_sync_first [lindex $flops_in_order end]]} {
      set flops_in_order [concat [lrange $flops_in_order 0 end-2] [lindex $flops_in_order end] [lindex $flops_in_order end-1]]
    }
    lappend order $flops_in_order
  }
  return $order
}

# The chain list names every flop from scan_in to scan_out. Chains 0 to 7
# take the tile's own chain list once for each tile, west to east.
proc trunk_write_chains {tile_chains tiles order first path} {
  set tile_lists [dict create]
  set in [open $tile_chains]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^chain (\d+) \d+$} $line -> chain]} {
      dict set tile_lists $chain {}
    } elseif {[string trim $line] ne ""} {
      dict lappend tile_lists $chain [string trim $line]
    }
  }
  close $in

  set out [open $path w]
  for {set chain 0} {$chain < $first} {incr chain} {
    if {![dict exists $tile_lists $chain]} {
      close $out
      utl::error FLW 923 "$tile_chains has no chain $chain"
    }
    set names {}
    foreach tile $tiles {
      foreach flop [dict get $tile_lists $chain] {
        lappend names "[$tile getName]/$flop"
      }
    }
    puts $out "chain $chain [llength $names]"
    foreach name $names {
      puts $out "  $name"
    }
  }
  set chain $first
  foreach flops $order {
    puts $out "chain $chain [llength $flops]"
    foreach flop $flops {
      puts $out "  [$flop getName]"
    }
    incr chain
  }
  close $out
}
