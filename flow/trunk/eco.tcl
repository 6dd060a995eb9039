set eco_sdc $::env(TRUNK_SDC)
set eco_slvt_limit 32
set eco_layer_adjustments {}

# Hold repair puts its buffer at the driver's end of a net, and on a net
# over a tile the buffer then drives the crossing: 136 such nets after the
# first routed repair round, against the rule that a crossing has a driver
# of at least BUFx4. A new buffer whose loads lie farther away than the
# distance goes to their centre, where legalization places it.
proc hold_buffers_to_loads {distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] left bottom
    if {hypot($x - $left, $y - $bottom) > $distance_um * $dbu} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr count
    }
  }
  utl::info FLW 980 "$count new buffers moved to their loads"
}

# Base revision, last stage. Timing repair stops after the second clock
# balance (EST-0104 on the incrementally routed chains), so the routed
# trunk still misses hold between neighbouring hops and carries slew
# misses on its long crossings. The hold margin covers the 4 to 6 ps by
# which flat timing reads worse than the level alone. Hold buffers on the
# fout_ready inputs took those paths from +10.0 to -24.6 ps of setup by
# estimate, so hold repair keeps 20 ps of setup slack and sizing follows it.
# Routing the level afresh moved the first round's slack by a few ps against
# its estimate (hold +0.2 ps became -2.5 ps at sign-off), so setup aims 30 ps
# above and hold 15 ps, as in the tile.
dict set eco_rounds repair {
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 20 -verbose
  repair_hold_loads 15
  hold_buffers_to_loads 40
  repair_timing -setup -setup_margin 20 -sequence vt_swap,sizeup -verbose
}

# Base revision, second round, on the first round's routed trunk and the
# flow's extraction of it. Routed afresh, the first round left 43 to 61
# scan enable pins of u_hop_3's slice at up to 0.395 ns of slew, behind a
# BUFx24 whose input net the slew repair had estimated from placement, and
# setup 6.2 ps short on one north AXI input.
dict set eco_rounds settle {
  repair_slew -slew_margin 30 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 20 -verbose
  repair_hold_loads 15
  hold_buffers_to_loads 40
  repair_timing -setup -setup_margin 20 -sequence vt_swap,sizeup -verbose
}

# ECO revision at 888.9 ps on the ECO tile's views. Setup takes Vt swaps,
# which keep every pin, and sizing. Slew repair then buffers, and hold is
# repaired last.
dict set eco_rounds setup {
  repair_timing -setup -setup_margin 5 -sequence vt_swap,sizeup -verbose
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
  hold_buffers_to_loads 40
  repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup -verbose
}

# the second round on the first round's extracted parasitics
dict set eco_rounds hold {
  repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
  hold_buffers_to_loads 40
}
