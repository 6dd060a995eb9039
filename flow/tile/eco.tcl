set eco_sdc $::env(TILE_SDC)
set eco_slvt_limit 32

# the gap's horizontal layers as global routing held them back
set eco_layer_adjustments {M2 0.15 M4 0.15}

# Clock buffer ahead of each named clock pin, on a net that the round
# otherwise holds frozen. The new net is a clock net too.
proc buffer_clock_pins {pins cell prefix} {
  set count 0
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    $net setDoNotTouch false
    incr count
    insert_buffer -buffer_cell $cell -load_pins [get_full_name $pin] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    $net setDoNotTouch true
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    $new_net setSigType CLOCK
    $new_net setDoNotTouch true
  }
  return $count
}

# A few clock pins sit far out on a leaf net with a strong driver
# (BUFx16f), and the wire alone gives 63.7 ps at SS and 60.5 ps at TT
# against the 60 ps limit. Each pin over the slow corner's margin gets its
# own buffer beside it.
proc buffer_slow_clock_sinks {limit cell} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  set count [buffer_clock_pins $pins $cell eco_clock_slew]
  utl::info FLW 976 "$count clock pins over $limit ps of slew buffered"
}

# Registers behind a port net, through combinational cells: forward from
# an input, backward from an output. The timer's fanin search crashed in
# the round's session with two scenes, so the search walks the database.
proc port_registers {net forward} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
          if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend found $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward != [$other isOutputSignal] || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
          lappend next [$other getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# Port registers whose clock arrives more than the window away from the
# mean of every register at the slow corner. The arrivals here carry the
# 5% late derate, which sign-off's arrivals do not, so the window is
# scaled with them. These are scan chain ends that
# fell in early or late groups of the tree: at SS
# u_conv2/g_lane[4].u_lane/product_q[10] at 320.1 ps and
# u_conv2/read_addr_q[1] at 443.9 ps against a mean of 383.0 ps, window
# 46.3 ps. An early one gets a clock buffer ahead of its clock pin.
proc balance_port_registers {window cell} {
  set clock_ports [lmap source [get_property [get_clocks core_clk] sources] { get_full_name $source }]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getName] eq "scan_en" || [$bterm getNet] eq "NULL"} continue
    foreach inst [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
      if {[dict exists $clock_pins [$inst getName]]} {
        dict set registers [$inst getName] [dict get $clock_pins [$inst getName]]
      }
    }
  }
  set sum 0.0
  dict for {inst pin} $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $registers $inst]} {
      dict set arrivals $inst $arrival
    }
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $clock_pins]}]
  set early {}
  set late {}
  dict for {inst arrival} $arrivals {
    if {$mean - $arrival > $window} {
      lappend early [dict get $registers $inst]
    } elseif {$arrival - $mean > $window} {
      lappend late [dict get $registers $inst]
    }
  }
  set count [buffer_clock_pins $early $cell eco_clock_port]
  utl::info FLW 978 [format "%d of %d port registers ahead of the mean of %.1f ps by over %.1f ps delayed" \
    $count [dict size $registers] $mean $window]

  # A late one takes its clock from the input of its leaf buffer, one
  # stage earlier. Behind a clock gate it would lose the gating, so it is
  # only reported.
  foreach pin $late {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set driver [lindex [lmap term [$leaf getITerms] { if {![$term isOutputSignal]} continue; $term getInst }] 0]
    set name [[$iterm getInst] getName]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 977 [format "port register %s late at %.1f ps against a mean of %.1f ps, behind %s" \
        $name [dict get $arrivals $name] $mean [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]]
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    $leaf setDoNotTouch false
    $upstream setDoNotTouch false
    $iterm disconnect
    $iterm connect $upstream
    $leaf setDoNotTouch true
    $upstream setDoNotTouch true
    utl::info FLW 979 [format "port register %s moved from %s to %s" $name [$leaf getName] [$upstream getName]]
  }
}

# Base revision, last stage: slew in the skip add, the port registers and
# clock pins that the tree left outside their limits, setup into the skip
# add's byte selects and hold on scan inputs at FF. The router routes the
# whole tile again, and the first round with a 5 ps setup margin came out
# of routing 47 ps below its estimate (+5.0 to -41.8 ps), so setup aims 50
# ps above. Hold came out 26 ps below (+10.0 to -15.9 ps, 3 endpoints), but
# a 25 ps hold margin put about 5,800 hold buffers into the tile, so hold
# aims 15 ps above. The hold margin also covers the 4 to 6 ps by which the
# tile reads worse in flat timing.
dict set eco_rounds repair {
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  balance_port_registers 42 BUFx2_ASAP7_75t_R
  buffer_slow_clock_sinks 57 BUFx4_ASAP7_75t_L
  repair_timing -setup -setup_margin 50 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 30 -verbose
  repair_hold_loads 15
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
}

# Base revision, second round, on the first round's routed tile and the
# flow's extraction of it: after routing afresh, the first round left hold
# at FF 6.7 ps short on two scan inputs (behind the clock pin that took a
# slew buffer) and 11 slew pins up to 0.357 ns at SS.
dict set eco_rounds settle {
  repair_slew -slew_margin 20 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 30 -verbose
  repair_hold_loads 15
}

# ECO revision at 888.9 ps, with the repair round's margins for the
# tile's routing afresh. Setup takes Vt swaps, which keep every pin, and
# sizing. Slew repair then buffers, and hold is repaired last.
dict set eco_rounds setup {
  repair_timing -setup -setup_margin 50 -sequence vt_swap,sizeup -verbose
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 30 -verbose
  repair_hold_loads 15
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
}

# Second round, on the first round's routed tile and the flow's extraction of
# it. Routing afresh took the first round's estimate from +35.2 ps to
# -16.2 ps at 888.9 ps (one endpoint, whose AO21x2 drove 19 fF of routed
# wire). Vt swaps alone, which would keep every wire, reached -12.5 ps by
# estimate, so this round sizes too, 60 ps above, and routes again.
dict set eco_rounds resize {
  repair_timing -setup -setup_margin 60 -sequence vt_swap,sizeup -verbose
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 30 -verbose
  repair_hold_loads 15
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
}

# A gate that drives a long net alone sets its delay by the wire: on the
# tile's last ECO miss an AO21x2 drove 97 um to one XOR2, 100 ps of slew.
# Each net on a path below the margin whose farthest load lies more than
# length um from its driver gets a buffer beside the driver.
proc buffer_long_drives {margin length cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [strong_driver $inst]} continue
    lassign [$driver getAvgXY] found x y
    set far 0
    foreach load $loads {
      lassign [$load getAvgXY] found load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far < $length * $dbu} continue
    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {![llength $pin] || [get_property $pin slack_max] >= $margin} continue
    incr count
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name eco_drive_$count \
      -net_name eco_drive_${count}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  utl::info FLW 986 "$count long nets buffered beside their drivers"
}
proc strong_driver {inst} {
  return [expr {[regexp {^(BUF|INV)x([0-9]+)} [[$inst getMaster] getName] -> kind drive] && $drive >= 4}]
}

# Third round, on the second round's routed tile. Both earlier rounds lost
# about 50 ps to routing on the one path above. A wire length limit on
# every net (repair_design at 60 um) put 2,989 buffers on 1,974 nets, beyond
# the ECO's 2% of added cells, and left setup worse by estimate, so only
# long nets on paths within 60 ps of the period get a buffer.
dict set eco_rounds wire {
  buffer_long_drives 60 50 BUFx4f_ASAP7_75t_SL
  repair_timing -setup -setup_margin 50 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 30 -verbose
  repair_hold_loads 15
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
}

# A Vt swap keeps a cell's pins and wires, so that its estimate holds
# exactly: the capture flops of paths below the margin go to SLVT, which
# sets up about 4 ps sooner at SS.
proc swap_endpoint_flops {margin} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF\S+_ASAP7_75t_)[LR]$} [get_property $cell ref_name] -> stem]} continue
    replace_cell $cell ${stem}SL
    incr count
  }
  utl::info FLW 987 "$count capture flops swapped to SLVT"
}

# A net on a path below the margin whose loads lie farther than length um
# from its driver gets a repeater halfway to those loads. Lane 6 of conv1
# keeps its accumulator's low bits near y = 100 um and its high bits near
# y = 185 um, so its carry crosses 87.5 um of wire behind one BUFx6f.
# Shorter wires lost more to the repeater than to the wire: at 40 um the
# estimate read -0.0 ps, at 60 um +5.8 ps.
proc split_long_wires {margin length cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set driver ""
    foreach pin [lreverse [[$path_end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        set driver ""
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {$driver eq "" || [$iterm getInst] eq [$driver getInst]} continue
      set net [$iterm getNet]
      set name [$net getName]
      set source $driver
      set driver ""
      if {[dict exists $done $name] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      lassign [$source getAvgXY] found x y
      set far {}
      set far_x 0.0
      set far_y 0.0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) < $length * $dbu} continue
        lappend far [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
        set far_x [expr {$far_x + $load_x}]
        set far_y [expr {$far_y + $load_y}]
      }
      if {![llength $far]} continue
      dict set done $name 1
      set far_x [expr {$far_x / [llength $far]}]
      set far_y [expr {$far_y / [llength $far]}]
      incr count
      utl::info FLW 993 [format "%s: %d of %d pins at %.1f um, slack %.1f ps" $name [llength $far] \
        [llength [$net getITerms]] [expr {(abs($far_x - $x) + abs($far_y - $y)) / $dbu}] [get_property $path_end slack]]
      insert_buffer -buffer_cell $cell -load_pins $far -buffer_name eco_split_$count -net_name eco_split_net_$count \
        -location [list [expr {($x + $far_x) / 2.0 / $dbu}] [expr {($y + $far_y) / 2.0 / $dbu}]]
    }
  }
  utl::info FLW 992 "$count long wires split halfway"
}

# Fourth round, on the third round's routed tile and the flow's extraction
# of it, with every other wire held. On the rebuilt base each round routed
# afresh lost 23 to 40 ps against its estimate, and the third ended at
# -13.3 ps on three of conv1's accumulators. With held wires, sizing read
# +18.3 ps by estimate and -19.7 ps routed, because repair_timing's last
# pass swapped pins and left the swapped inputs without wire in the
# estimate. The round therefore swaps the capture flops, which changes no
# net, splits the long wires on the failing paths, and sizes without pin
# swaps.
dict set eco_rounds patch {
  swap_endpoint_flops 10
  split_long_wires 10 60 BUFx4f_ASAP7_75t_SL
  repair_timing -setup -setup_margin 15 -sequence sizeup -skip_pin_swap -skip_last_gasp -verbose
}
lappend eco_hold_wires patch

# a second round on the first round's extracted parasitics
dict set eco_rounds hold {
  repair_timing -setup -setup_margin 30 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 15 -setup_margin 30 -verbose
  repair_hold_loads 15
}
