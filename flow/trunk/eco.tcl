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

proc load_span {loads dbu} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# A buffer that drives a column of scan enable pins from one end reached
# 0.34 ns of slew at FF on its routed wire (0.32 ns limit), where the
# placement estimate of the slew repair had passed it: the wire's
# resistance, not the driver, sets that slew. A net whose routed slew at a
# load is above the threshold, with more loads than a group, has its loads
# split by bisection of their spread into groups, each behind a buffer at
# its centre. With a span, a group wider than the span is bisected too, and
# a net with fewer loads is split when its loads spread wider.
proc split_slow_loads {slew_ps group_size buffer_cell {span_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set buffers 0
  set prefix split_${::round}
  if {$span_um > 0} {
    append prefix _span
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set drivers 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
      }
    }
    if {$drivers != 1 || [llength $loads] < 2 || [llength [$net getBTerms]]} continue
    if {[llength $loads] <= $group_size && ($span_um <= 0 || [load_span $loads $dbu] <= $span_um)} continue
    set worst 0.0
    foreach load $loads {
      set slew [get_property [get_pins [lindex $load 0]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $slew_ps} continue
    incr nets
    set groups [list $loads]
    set split {}
    while {[llength $groups]} {
      set groups [lassign $groups group]
      if {[llength $group] <= $group_size && ($span_um <= 0 || [llength $group] < 2 ||
          [load_span $group $dbu] <= $span_um)} {
        lappend split $group
        continue
      }
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set group [lsort -real -index $axis $group]
      set half [expr {[llength $group] / 2}]
      lappend groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }
    foreach group $split {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group] * $dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group] * $dbu)}]
      incr buffers
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $group { lindex $load 0 }] \
        -location [list $x $y] -buffer_name ${prefix}_$buffers -net_name ${prefix}_net_$buffers
    }
    utl::info FLW 981 [format "%s: %d loads, routed slew %.1f ps, split into %d groups" \
      [$net getName] [llength $loads] $worst [llength $split]]
  }
  utl::info FLW 982 "$nets nets split behind $buffers buffers"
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
# setup 6.2 ps short on one north AXI input. Nets over 70% of the slew
# limit on the first round's wires are split first.
dict set eco_rounds settle {
  split_slow_loads 224 24 BUFx12f_ASAP7_75t_R
  repair_slew -slew_margin 30 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 20 -verbose
  repair_hold_loads 15
  hold_buffers_to_loads 40
  repair_timing -setup -setup_margin 20 -sequence vt_swap,sizeup -verbose
}

# Base revision, third round, on the second round's routed trunk. The
# second round split 21 nets, but routed afresh the 94 scan enable pins of
# the output stage behind one BUFx24 (net1646) went from 231 to 354 ps, a
# net that had stayed below the split's threshold: on these columns the
# route sets the slew. Every net over half the limit is split here.
dict set eco_rounds split {
  split_slow_loads 160 24 BUFx12f_ASAP7_75t_R
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 20 -verbose
  repair_hold_loads 15
  port_hold_slow 76 45
  hold_buffers_to_loads 40
  repair_timing -setup -setup_margin 20 -sequence vt_swap,sizeup -verbose
}

# Flat timing takes the port budgets' mean clock arrival over the tiles'
# flops too, and it read hold on fout_ready into the output skid buffer
# 13.7 ps worse than the level does (-0.3 ps against +13.4 ps at FF). Hold
# on the feature inputs is repaired with this much more margin (ps), and
# their minimum input delay is set back to 0 afterwards.
proc feature_port_hold_margin {margin} {
  source /opt/signoff/sdc.tcl
  set ports [get_ports -filter "direction == input" {fin_* fout_*}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin}] $ports
}

# Flat timing takes the port budgets' mean clock arrival over the tiles'
# flops too, which lies 61.3 ps before the trunk registers' mean at SS and
# 9.2 ps at FF: the trunk's registers are balanced to the tile's latest
# register, and its delay chains slow down more at SS than the tile's tree.
# A core_clk input with the level's 15 ps at FF can then miss hold at SS
# when timed flat (fout_ready into the status word's output stage, -3.3 ps),
# while a margin at both corners buys FF hold that only costs setup at SS.
# Each load of a core_clk input short of the margin (ps) at the slow corner
# gets one more hold buffer a pass, as long as its setup slack (ps) allows.
proc port_hold_slow {margin setup_floor} {
  set ports [get_ports -filter "direction == input" {fin_* fout_* scan_in*}]
  set count 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set pins [lmap path [find_timing_paths -path_delay min -scenes slow -from $ports -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] { get_property $path endpoint }]
    set loads {}
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_floor} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      lappend loads [get_full_name $pin]
    }
    if {![llength $loads]} break
    foreach load $loads {
      incr count
      insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $load \
        -buffer_name port_hold_$count -net_name port_hold_net_$count
    }
  }
  set short [llength [find_timing_paths -path_delay min -scenes slow -from $ports -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]]
  utl::info FLW 976 "$count hold buffers on core_clk inputs at the slow corner, $short loads still short of $margin ps"
}

# ECO revision at 888.9 ps on the ECO tile's views. Setup takes Vt swaps,
# which keep every pin, and sizing. Slew repair then buffers, and hold is
# repaired last. A first run of this round routed one BUFx16f net with 13
# loads over 149 um (net1713) to 0.3208 ns at FF, below the split's load
# count: nets over 75% of the limit whose loads spread over 60 um are split
# by span too. The round holds every wire that it does not change, so its
# estimate holds but for the changed nets, and setup aims 15 ps above.
dict set eco_rounds setup {
  repair_timing -setup -setup_margin 15 -sequence vt_swap,sizeup -verbose
  split_slow_loads 160 24 BUFx12f_ASAP7_75t_R
  split_slow_loads 240 24 BUFx12f_ASAP7_75t_R 60
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  feature_port_hold_margin 10
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
  feature_port_hold_margin 0
  hold_buffers_to_loads 40
  repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup -verbose
}
lappend eco_hold_wires setup

# the second round on the first round's extracted parasitics
dict set eco_rounds hold {
  repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
  hold_buffers_to_loads 40
}
