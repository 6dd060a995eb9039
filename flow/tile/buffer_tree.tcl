# Placement repair buffers a high-fanout net as a chain, one buffer for each
# stretch of wire, so its far loads sit a dozen buffers deep. Timing repair
# then takes buffers out of the chain again where a path through it fails,
# and a single buffer was left driving 162 scan enables over 62 um. Such a
# net gets its repair buffers replaced by a tree built by bisection, with
# the loads beyond the macro columns behind one buffer in the gap.

proc is_repair_buffer {inst} {
  if {![string match BUFx* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  return [regexp {(^|/)(load_slew|wire|hold|rebuffer|clone|split|gain|max_length|max_cap|fanout)\d+$} [$inst getName]]
}

# loads of the net and of the repair buffers below it, and those buffers
proc repair_buffer_tree {net} {
  set loads {}
  set buffers {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach member $level {
      if {[llength [$member getBTerms]] && $member ne $net} {
        return {}
      }
      foreach iterm [$member getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repair_buffer $inst]} {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  return [list $loads $buffers $depth]
}

proc node_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Nodes are {iterm x y}. Each group holds at most count nodes within a box
# whose half perimeter is at most span; groups split at the median of their
# longer side.
proc bisect_nodes {nodes count span} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $count && $width + $height <= $span} {
    return [list $nodes]
  }
  if {[llength $nodes] < 2} {
    return [list $nodes]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_nodes [lrange $sorted 0 $half-1] $count $span] \
    [bisect_nodes [lrange $sorted $half end] $count $span]]
}

proc tree_buffer {master x y sig_type} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst tree_buffer_$index] ne "NULL" || [$block findNet tree_net_$index] ne "NULL"} {
    incr index
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master tree_buffer_$index]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block tree_net_$index]
  $net setSigType $sig_type
  [$inst findITerm Y] connect $net
  return $inst
}

proc node_span {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Buffers the nodes bottom up: leaves of at most 24 loads within 30 um, then
# levels of at most 8 buffers within 100 um (or the least span that pairs
# them), until at most 8 nodes within 100 um remain for the driver.
proc grow_tree {nodes leaf_master upper_master sig_type} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set master $leaf_master
  set count 24
  set span [expr {30 * $units}]
  set upper_span [expr {100 * $units}]
  while {[llength $nodes] > 8 || ([llength $nodes] > 1 && [node_span $nodes] > $upper_span)} {
    set groups [bisect_nodes $nodes $count $span]
    # Upper nodes too far apart to pair within the span are paired over a
    # wider one. Left on one net, four of them over 254 um of the east strip
    # saw 0.41 ns of slew at every corner.
    if {$master eq $upper_master && [llength $groups] == [llength $nodes]} {
      set span [expr {2 * $span}]
      continue
    }
    set parents {}
    foreach group $groups {
      set x [expr {([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]]) / [llength $group]}]
      set buffer [tree_buffer $master $x $y $sig_type]
      set output [[$buffer findITerm Y] getNet]
      foreach node $group {
        [lindex $node 0] connect $output
      }
      lassign [$buffer getLocation] x y
      lappend parents [list [$buffer findITerm A] $x $y]
    }
    set nodes $parents
    set master $upper_master
    set count 8
    set span $upper_span
  }
  return $nodes
}

# Rebuilds the tree below net. Returns the number of repair buffers taken
# out, or 0 where the net reaches a port beyond its own driver.
proc rebuild_buffer_tree {net leaf_master_name upper_master_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set leaf_master [$db findMaster $leaf_master_name]
  set upper_master [$db findMaster $upper_master_name]
  if {$leaf_master eq "NULL" || $upper_master eq "NULL"} {
    error "rebuild_buffer_tree: no master $leaf_master_name or $upper_master_name"
  }
  set found [repair_buffer_tree $net]
  if {![llength $found]} {
    return 0
  }
  lassign $found loads buffers

  # the column edges and the gap between them at mid-height
  set core [$block getCoreArea]
  set west_edge [$core xMax]
  set east_edge [$core xMin]
  set gap_bottom [$core yMin]
  set gap_top [$core yMax]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
    if {[$box yMax] <= $middle_y} {
      set gap_bottom [expr {max($gap_bottom, [$box yMax])}]
    } else {
      set gap_top [expr {min($gap_top, [$box yMin])}]
    }
  }
  set middle_x [expr {($west_edge + $east_edge) / 2}]

  set driver_x $middle_x
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_x [lindex [node_location $iterm] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver_x [lindex [$bterm getFirstPinLocation] 1]
  }
  set near [expr {$driver_x < $middle_x ? "west" : "east"}]

  set sig_type [$net getSigType]
  set nodes [dict create west {} east {}]
  foreach iterm $loads {
    lassign [node_location $iterm] x y
    dict lappend nodes [expr {$x < $middle_x ? "west" : "east"}] [list $iterm $x $y]
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }

  dict for {side members} $nodes {
    if {![llength $members]} continue
    set top [grow_tree $members $leaf_master $upper_master $sig_type]
    set root $net
    if {$side ne $near} {
      set gap_buffer [tree_buffer $upper_master $middle_x [expr {($gap_bottom + $gap_top) / 2}] $sig_type]
      [$gap_buffer findITerm A] connect $net
      set root [[$gap_buffer findITerm Y] getNet]
    }
    foreach node $top {
      [lindex $node 0] connect $root
    }
  }
  return [llength $buffers]
}
