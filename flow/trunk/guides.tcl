source [file join [file dirname [info script]] setup.tcl]

# guides for global placement, one for each strip and channel; the placer
# keeps every other cell out of a region, so the ports get their buffers
# first and each buffer joins the region of its pin
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# trunk logic by position: the parser, sequencer, S0 and the core reset
# synchronizer in the west strip, hop i (S(i+1), its bypass, bus and reset
# stages) in the channel east of tile i, the status and output stage with the
# last hop in the east strip
set members [dict create]
foreach inst [$trunk::block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_parser|u_frame_seq|u_slice_0|u_core_reset)/} $name]} {
    dict lappend members 0 $inst
  } elseif {[regexp {^u_hop_(\d)/} $name -> hop]} {
    dict lappend members [expr {$hop + 1}] $inst
  } elseif {[regexp {^u_status/} $name]} {
    dict lappend members 8 $inst
  }
}

# axi W lanes of 64 data and 8 strobe bits, lanes 0 to 3 west of the centre
# and 4 to 7 east of it; each bit's registers and multiplexer are found from
# its north and south ports
set lane_cells [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  set position [expr {$lane < 4 ? $lane : $lane + 1}]
  set ports {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend ports axn_wdata[$bit] axs_wdata[$bit]
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend ports axn_wstrb[$bit] axs_wstrb[$bit]
  }
  set cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" $ports] -only_cells -flat] \
    [get_fanin -to [get_ports -filter "direction == output" $ports] -only_cells -flat]]
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {^u_axi_w/} [$inst getName]]} {
      dict set lane_cells [$inst getName] $position
    }
  }
}

# each W group keeps its own copy of the handshake state, which goes with its
# lane; the AW slice, the centre group with wlast, and the fabric reset
# synchronizer stay at the centre, below fabric_clk and fabric_rst_n
foreach inst [$trunk::block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_axi_w/u_group_(\d)/} $name -> group]} {
    dict lappend members $group $inst
  } elseif {[dict exists $lane_cells $name]} {
    dict lappend members [dict get $lane_cells $name] $inst
  } elseif {[regexp {^(u_axi_aw|u_axi_w|u_fabric_reset)/} $name]} {
    dict lappend members 4 $inst
  }
}

# port buffers by the position of their pin
set positions [trunk::positions]
foreach bterm [$trunk::block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set x [lindex [$bterm getFirstPinLocation] 1]
  set position 8
  for {set index 0} {$index < 8} {incr index} {
    if {$x < [lindex $positions $index 1]} {
      set position $index
      break
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
      dict lappend members $position $inst
    }
  }
}

# one region for each position, from the core's bottom to its top
for {set index 0} {$index < 9} {incr index} {
  lassign [lindex $positions $index] left right
  set left [expr {max($left, [$trunk::core xMin])}]
  set right [expr {min($right, [$trunk::core xMax])}]
  set region [odb::dbRegion_create $trunk::block position_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$trunk::core yMin] $right [$trunk::core yMax]
  set group [odb::dbGroup_create $region position_$index]
  foreach inst [dict get $members $index] {
    $group addInst $inst
  }
  puts "position $index: [llength [dict get $members $index]] cells in [trunk::um $left] to [trunk::um $right] um"
}
