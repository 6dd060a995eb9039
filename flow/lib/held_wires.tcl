# Wires of unchanged nets held while the detailed router routes only the
# nets that a round changed. The router keeps special wiring as it stands
# and reroutes every net that has ordinary wires, so each held net becomes
# special for the route, with its shapes copied as special wiring. Its own
# wire waits detached, because the router's write-back destroys the wire of
# a special net, and goes back on the net afterwards.

proc held_layer_ids {} {
  set ids [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set ids [$layer getId] $layer
  }
  return $ids
}

# A special box gives its width across its direction, which must be even.
proc held_box {swire layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {($dx >= $dy && $dy % 2 == 0) || $dx % 2} {
    set direction 1
    set width $dy
  } else {
    set direction 2
    set width $dx
  }
  if {$width % 2} {
    return 0
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
  return 1
}

# The cells that a round added, resized or moved, each widened by the
# margin, in buckets of a grid. A held wire on M1 to M3 there can short to
# their new pins or block the access to them, and the router cannot move
# it, so such a net is routed again instead.
proc changed_cell_grid {insts margin_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set grid [dict create bucket $bucket]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $rect x1 y1 x2 y2
    for {set gx [expr {$x1 / $bucket}]} {$gx <= $x2 / $bucket} {incr gx} {
      for {set gy [expr {$y1 / $bucket}]} {$gy <= $y2 / $bucket} {incr gy} {
        dict lappend grid $gx,$gy $rect
      }
    }
  }
  return $grid
}

proc near_changed_cell {grid x1 y1 x2 y2} {
  set bucket [dict get $grid bucket]
  for {set gx [expr {$x1 / $bucket}]} {$gx <= $x2 / $bucket} {incr gx} {
    for {set gy [expr {$y1 / $bucket}]} {$gy <= $y2 / $bucket} {incr gy} {
      if {![dict exists $grid $gx,$gy]} continue
      foreach rect [dict get $grid $gx,$gy] {
        lassign $rect cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Returns the detached wire and the count of shapes that could not be held,
# or no wire where the net runs on M1 to M3 beside a changed cell.
proc hold_net {net layer_ids grid} {
  set wire [$net getWire]
  set vias {}
  set boxes {}
  set rect_paths {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set shapes 0
    while {[$iterator getNextShape $path_shape]} {
      incr shapes
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        lappend vias [list $via [$point getX] [$point getY]]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$level <= 3 && [near_changed_cell $grid [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        return [list "" 0]
      }
    }
    if {!$shapes} {
      set point [$path cget -point]
      lappend rect_paths [list [$path cget -layer] [$point getX] [$point getY]]
    }
  }

  # The path iterator leaves out patches (RECT): it gives each as a path
  # without shapes, and the wire's own codes give its offsets.
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lassign [$wire getCoord $index] x y
      lappend rects [list $x $y [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $rects] != [llength $rect_paths]} {
    utl::error FLW 989 "net [$net getName]: [llength $rects] patches against [llength $rect_paths] paths without shapes"
  }
  foreach rect $rects rect_path $rect_paths {
    lassign $rect x y x1 y1 x2 y2
    lassign $rect_path layer path_x path_y
    if {$x != $path_x || $y != $path_y} {
      utl::error FLW 990 "net [$net getName]: patch at $x $y against a path at $path_x $path_y"
    }
    set box [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    if {[$layer getRoutingLevel] <= 3 && [near_changed_cell $grid {*}[lrange $box 1 end]]} {
      return [list "" 0]
    }
    lappend boxes $box
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set odd 0
  foreach via $vias {
    lassign $via via x y
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  foreach box $boxes {
    if {![held_box $swire {*}$box]} {
      incr odd
    }
  }

  # The router refuses guides on a special net. They are kept for the
  # next round, which must route the net again if a cell beside it changes.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $wire $odd $guides]
}

proc release_net {net wire guides} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}

proc wire_digest {wire} {
  set sum 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set sum [expr {($sum * 31 + [$wire getData $index] + [$wire getOpcode $index]) % 2147483647}]
  }
  return "$length:$sum"
}

# New and resized cells have no pin access while the others keep theirs, and
# with held wires the router's write-back of access points then crashed
# (SIGSEGV in dbITerm::setAccessPoint). Every cell's pin access is cleared,
# so that the router computes all of it again.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}
