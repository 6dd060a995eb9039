source $::env(TILE_FLOW)/setup.tcl
source $::env(TILE_FLOW)/buffer_tree.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Split leaves
# The tree builder's clusters keep their sink count but not their diameter:
# east of the columns one leaf drove 20 registers over 71 um, and its far
# clock pins saw 91 ps at TT. A leaf whose sinks span more than
# CTS_LEAF_SPAN um (half perimeter) gets a copy of its buffer for each part,
# on the same input net, so that every register keeps its depth in the tree.
set span [expr {$::env(CTS_LEAF_SPAN) * $units}]
set copies 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set output [[$leaf findITerm Y] getNet]
  set sinks [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    list $iterm {*}[node_location $iterm]
  }]
  set groups [bisect_nodes $sinks 1000000 $span]
  if {[llength $groups] == 1} continue
  set input [[$leaf findITerm A] getNet]
  set master [$leaf getMaster]
  set index -1
  foreach group $groups {
    incr index
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    if {$index == 0} {
      $leaf setLocation $x $y
      continue
    }
    set name [$leaf getName]_part$index
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach node $group {
      [lindex $node 0] disconnect
      [lindex $node 0] connect $net
    }
    incr copies
  }
}
utl::info FLW 933 "$copies leaf buffer copies for clusters over $::env(CTS_LEAF_SPAN) um"

source $::env(TILE_FLOW)/sram_branch.tcl

# Fanout trees
# Every net whose repair buffers stand at least two deep over 64 loads,
# among them the scan enable. At six deep, as first built, the control
# registers that the lanes and the requantizers share kept their repair
# chains of 40 loads a buffer, and after routing they started 86 of the 132
# setup misses (u_conv1/first4, u_handoff/channel_q, u_skip_add/add_step_q).
set chained {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_repair_buffer $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set found [repair_buffer_tree $net]
    if {![llength $found]} continue
    lassign $found loads buffers depth
    if {$depth >= 2 && [llength $loads] >= 64} {
      lappend chained $net
    }
  }
}
set removed 0
foreach net $chained {
  incr removed [rebuild_buffer_tree $net {*}$::env(FANOUT_TREE_BUFFERS)]
}
set rebuilt [llength $chained]
utl::info FLW 934 "$rebuilt fanout trees rebuilt in place of $removed repair buffers"
global_connect
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Setup first, then hold. With the flow's setup margin and TNS settings the
# hold pass stops with about -80 ps left on a few scan inputs (RSZ-0064);
# a second pass without them met hold on the same tree.
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
