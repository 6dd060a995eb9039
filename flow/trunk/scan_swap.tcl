source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set swapped [scan_swap scan_en]
utl::info FLW 920 "$swapped trunk flops swapped for scan flops"

# tiles in a row from west to east by their index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npu_tile"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
  utl::error FLW 921 "expected eight npu_tile instances, found [llength $tiles]"
}

# The rtl ties each scan_out low through a buffer of its own. The chains
# take the ports instead, and the buffers and the tie go.
set ties {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      lappend ties [[[$iterm getInst] findITerm A] getNet]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}
foreach tie [lsort -unique $ties] {
  remove_undriven_tie $tie
}

# Chains 0 to 7 run through every tile. The netlist already links each
# tile's scan_out to the next tile's scan_in; the ports take the ends, in
# place of the ties of the rtl.
for {set chain 0} {$chain < 8} {incr chain} {
  set first [[lindex $tiles 0] findITerm "scan_in\[$chain\]"]
  set old [$first getNet]
  $first disconnect
  $first connect [port_head_net "scan_in\[$chain\]"]
  remove_undriven_tie $old

  set last [[lindex $tiles end] findITerm "scan_out\[$chain\]"]
  set net [$last getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block tile_scan_out_$chain]
    $last connect $net
  }
  set sink [port_tail_sink "scan_out\[$chain\]"]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  remove_undriven_tie $old
}

# one flop of its clock a trunk chain meets its ports until placement gives
# the order: chains 8 to 13 on core_clk, 14 and 15 on fabric_clk
set order {}
foreach clock {core_clk fabric_clk} count {6 2} {
  set flops [lmap flop [trunk_clock_flops $clock] {
    if {[trunk_sync_first $flop]} continue
    set flop
  }]
  foreach flop [lrange $flops 0 [expr {$count - 1}]] {
    lappend order [list $flop]
  }
}
trunk_scan_stitch $order 8
