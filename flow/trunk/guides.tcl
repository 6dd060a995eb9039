source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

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

# Tile i's input handshake stays west of the tile, beside S(i), so that only
# registered signals cross it: the gate that drives tin_valid, and every gate
# from tin_ready to S(i)'s ready. They belong to hop i, east of the tile.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}
proc input_gates {tile} {
  set gates [dict create]

  # backwards from tin_valid, through gates that drive nothing else
  set pending [list [[$tile findITerm tin_valid] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![combinational $inst] || [dict exists $gates [$inst getName]]} continue
      set private 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set other [$load getInst]
          if {$other ne $tile && ![dict exists $gates [$other getName]]} {
            set private 0
          }
        }
      }
      if {!$private} continue
      dict set gates [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # forwards from tin_ready to the registers
  set pending [list [[$tile findITerm tin_ready] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![combinational $inst] || [dict exists $gates [$inst getName]]} continue
      dict set gates [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $gates
}
set index 0
foreach tile [trunk::tiles] {
  set gates [input_gates $tile]
  set moved 0
  dict for {position insts} $members {
    set kept {}
    foreach inst $insts {
      if {![dict exists $gates [$inst getName]]} {
        lappend kept $inst
      } elseif {$position != $index} {
        incr moved
      }
    }
    dict set members $position $kept
  }
  if {!$moved} {
    utl::error FLW 951 "no input handshake gate of [$tile getName] found east of it"
  }
  dict lappend members $index {*}[dict values $gates]
  puts "[$tile getName]: $moved input handshake gates moved west of the tile"
  incr index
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

# Each W group keeps its own copy of the handshake state, and the AW slice
# and the centre group stay at the centre. Their registers stand low in their
# channel or strip, near the south pins: the ready from the south enables
# every payload register of a group, arrives late in the cycle, and must
# reach the end strips. The valid from the north reaches only the state
# registers (out_valid, spare_valid and ready_reg) of each copy, so those and
# the gates that feed only them stand at the centre, where the valid comes
# down. Taken out to the end strips, the valid crossed about 770 um in 10
# cells and missed setup by 130 ps at the tree, while the state registers'
# outputs have the whole cycle to reach their group. The fabric reset
# synchronizer stands in the centre's band too, beside its clock's head.
# Placed below fabric_rst_n at the north edge, it took a clone of the head
# from the tree builder, ahead of the delay chain that the balance puts in
# front of the head, and was clocked 325 ps before the centre's registers.
set handshake [dict create]
foreach inst [$trunk::block getInsts] {
  if {[regexp {^u_axi_w/u_group_\d/(out_valid|spare_valid|ready_reg)\$} [$inst getName]]} {
    dict set handshake [$inst getName] $inst
  }
}
if {[dict size $handshake] != 27} {
  utl::error FLW 953 "expected 27 W handshake registers, found [dict size $handshake]"
}
set pending [dict values $handshake]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    foreach driver [[$input getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {![combinational $gate] || ![regexp {^u_axi_w/u_group_\d/} [$gate getName]]} continue
      if {[dict exists $handshake [$gate getName]]} continue
      set private 1
      foreach load [[$driver getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $handshake [[$load getInst] getName]]} {
          set private 0
        }
      }
      if {$private} {
        dict set handshake [$gate getName] $gate
        lappend pending $gate
      }
    }
  }
}

# The state logic also reads the group's own signals (advance, spare_valid)
# through the buffer trees that synthesis built for the payload registers,
# and those stay with the group: the ready from the south went out to the end
# strip and back, and missed setup by 195 ps at the tree. The state logic
# reads each signal from its root instead, and a gate that it shares with
# the payload logic gets a copy of its own at the centre.
proc group_gate {inst} {
  return [expr {[combinational $inst] && [regexp {^u_axi_w/u_group_\d/} [$inst getName]]}]
}
proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set copies 0
set bypassed 0
set pending [dict values $handshake]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set driver [signal_driver $net]
    if {$driver eq "" || [dict exists $handshake [[$driver getInst] getName]]} continue
    while {[group_gate [$driver getInst]] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
      if {$source eq "NULL"} break
      set next [signal_driver $source]
      if {$next eq ""} break
      set net $source
      set driver $next
    }
    set gate [$driver getInst]
    if {[group_gate $gate] && ![dict exists $handshake [$gate getName]]} {
      set copy [$trunk::block findInst [$gate getName]_state]
    } else {
      set copy ""
    }
    if {$copy ne "" && $copy ne "NULL"} {
      set net [[$copy findITerm [[$driver getMTerm] getName]] getNet]
    } elseif {$copy eq "NULL"} {
      set copy [odb::dbInst_create $trunk::block [$gate getMaster] [$gate getName]_state]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $trunk::block [$gate getName]_state_net]
      [$copy findITerm [[$driver getMTerm] getName]] connect $net
      dict set handshake [$copy getName] $copy
      lappend pending $copy
      incr copies
    }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      incr bypassed
    }
  }
}
puts "W handshake state: [dict size $handshake] cells at the centre, $copies gates copied, $bypassed inputs taken from their root"

set axi_members [dict create]
foreach inst [$trunk::block getInsts] {
  set name [$inst getName]
  if {[dict exists $handshake $name]} {
    dict lappend axi_members 4 $inst
  } elseif {[regexp {^u_axi_w/u_group_(\d)/} $name -> group]} {
    dict lappend axi_members $group $inst
  } elseif {[dict exists $lane_cells $name]} {
    dict lappend axi_members [dict get $lane_cells $name] $inst
  } elseif {[regexp {^(u_axi_aw|u_axi_w)/} $name]} {
    dict lappend axi_members 4 $inst
  } elseif {[regexp {^u_fabric_reset/} $name]} {
    dict lappend axi_members 4 $inst
  }
}

proc place_repeater {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
}

# The router took the north inputs' crossings down their channel on M3 and
# M5, where the repair's repeaters stood about 170 um apart and each segment
# took 77 to 116 ps. Each input gets a chain of TRUNK_AXI_REPEATERS
# repeaters under its pin instead, evenly spaced down to the middle of the
# axi band, and held there through global placement. Neighbouring bits are
# staggered by a few rows, so that a lane's 72 repeaters do not land in one row.
set axi_top [expr {[$trunk::core yMin] + round($::env(TRUNK_AXI_HEIGHT) * $trunk::dbu)}]
set axi_middle [expr {([$trunk::core yMin] + $axi_top) / 2}]
set axi_input_count 0
proc axi_input_repeaters {port_buffer x bottom index} {
  set block $trunk::block
  set master [[ord::get_db] findMaster $::env(TRUNK_AXI_REPEATER)]
  set count $::env(TRUNK_AXI_REPEATERS)
  set top [lindex [$port_buffer getLocation] 1]
  set step [expr {($top - $bottom) / ($count + 1)}]
  set stagger [expr {($index % 8) * [$master getHeight] * 2}]
  set feed [[$port_buffer findITerm Y] getNet]
  set loads [lmap iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set repeaters {}
  for {set step_index 1} {$step_index <= $count} {incr step_index} {
    set name axi_input_[$port_buffer getName]_$step_index
    set repeater [odb::dbInst_create $block $master $name]
    place_repeater $repeater $x [expr {$top - $step_index * $step + $stagger}]
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm Y] connect $feed
    lappend repeaters $repeater
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  return $repeaters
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
      # An AXI input from the north crosses the die to its slice in the
      # south band. Its port buffer, drawn towards the slice, left up to
      # 37 fF on the port (167 ps) and 16 fF on a BUFx2 (0.43 ns of slew),
      # so it stands at its pin instead, one size up.
      if {[string match axn_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getName] ne "axn_wvalid"} {
        $inst swapMaster [[ord::get_db] findMaster $::env(TRUNK_AXI_INPUT_BUFFER)]
        place_repeater $inst $x [expr {[$trunk::core yMax] - [[$inst getMaster] getHeight]}]
        dict lappend members $position {*}[axi_input_repeaters $inst $x $axi_middle [incr axi_input_count]]
      }
      if {[string match axs_* [$bterm getName]]} {
        dict lappend axi_members $position $inst
      } else {
        dict lappend members $position $inst
      }
    }
  }
}

# The W slice's ready from the south reaches all nine groups, up to 460 um
# from its pin at the centre, and arrives 675 ps into the 1,250 ps cycle. It
# gets a chain of repeaters along the axi band, one in every position, which
# feeds that position's group, so that the net is cut into one-position
# segments. Each arm starts with a repeater of its own at the centre, beside
# the centre group's: in the second routed trunk one repeater there fed both
# arms and its group, and the stock repair put a BUFx6f behind it that took
# 64 ps of the path. Its loads in the handshake state take the centre's
# repeater. The valid from the north comes down the centre channel in three
# segments to the handshake state.
set centres [lmap position $positions {expr {([lindex $position 0] + [lindex $position 1]) / 2}}]
proc repeater {name master x y} {
  set inst [odb::dbInst_create $trunk::block [[ord::get_db] findMaster $master] $name]
  place_repeater $inst $x $y
  return $inst
}
foreach port {axs_wready axn_wvalid} {
  set source [port_head_net $port]

  # The repeaters stand where they are put during global placement, which
  # would otherwise bunch them anywhere along their straight line. The port
  # buffer, as strong as they are, stands at the pin.
  set port_buffer [[lindex [[[$trunk::block findBTerm $port] getNet] getITerms] 0] getInst]
  $port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set pin_x [lindex [[$trunk::block findBTerm $port] getFirstPinLocation] 1]
  set edge [expr {$port eq "axn_wvalid" ? [$trunk::core yMax] - $trunk::dbu : [$trunk::core yMin] + $trunk::dbu}]
  place_repeater $port_buffer $pin_x $edge
  set loads [dict create]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^u_axi_w/u_group_(\d)/} [[$iterm getInst] getName] -> group]} {
      utl::error FLW 950 "$port reaches [[$iterm getInst] getName] outside the W groups"
    }
    if {[dict exists $handshake [[$iterm getInst] getName]]} {
      set group 4
    } elseif {$port eq "axn_wvalid"} {
      utl::error FLW 952 "axn_wvalid reaches [[$iterm getInst] getName] outside the W handshake state"
    }
    dict lappend loads $group $iterm
  }
  set feed $source
  if {$port eq "axn_wvalid"} {
    foreach step {1 2} {
      set y [expr {$edge - $step * ($edge - $axi_middle) / 3}]
      set buffer [repeater ${port}_down_$step BUFx12f_ASAP7_75t_SL [lindex $centres 4] $y]
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $trunk::block ${port}_down_${step}_net]
      [$buffer findITerm Y] connect $feed
      dict lappend members 4 $buffer
    }
  }
  set arms [dict create]
  set arm_sides [expr {$port eq "axn_wvalid" ? {} : {west 3 east 5}}]
  foreach {side first} $arm_sides {
    set buffer [repeater ${port}_$side BUFx12f_ASAP7_75t_SL [lindex $centres 4] $axi_middle]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $trunk::block ${port}_${side}_net]
    [$buffer findITerm Y] connect $net
    dict set arms $first $net
    dict lappend axi_members 4 $buffer
  }
  set nets [dict create]
  foreach position [expr {$port eq "axn_wvalid" ? {4} : {4 3 2 1 0 5 6 7 8}}] {
    if {$position == 4} {
      set from $feed
    } elseif {[dict exists $arms $position]} {
      set from [dict get $arms $position]
    } else {
      set from [dict get $nets [expr {$position < 4 ? $position + 1 : $position - 1}]]
    }
    set buffer [repeater ${port}_$position BUFx12f_ASAP7_75t_SL [lindex $centres $position] $axi_middle]
    [$buffer findITerm A] connect $from
    set net [odb::dbNet_create $trunk::block ${port}_${position}_net]
    [$buffer findITerm Y] connect $net
    dict set nets $position $net
    foreach iterm [dict get $loads $position] {
      $iterm disconnect
      $iterm connect $net
    }
    dict lappend axi_members $position $buffer
  }
}

# two regions for each position: the axi slices from the core's bottom up to
# TRUNK_AXI_HEIGHT, and the rest of the position above them
proc guide {name left bottom right top insts} {
  set region [odb::dbRegion_create $trunk::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "$name: [llength $insts] cells in [trunk::um $left] to [trunk::um $right] um, [trunk::um $bottom] to [trunk::um $top] um"
}
for {set index 0} {$index < 9} {incr index} {
  lassign [lindex $positions $index] left right
  set left [expr {max($left, [$trunk::core xMin])}]
  set right [expr {min($right, [$trunk::core xMax])}]
  guide position_$index $left $axi_top $right [$trunk::core yMax] [dict get $members $index]
  guide axi_$index $left [$trunk::core yMin] $right $axi_top [dict get $axi_members $index]
}
