source $::env(SCRIPTS_DIR)/util.tcl
foreach library {reports checks held_wires} {
  source [file join [file dirname [info script]] $library.tcl]
}

set round $::env(ECO_ROUND)
set start_time [clock seconds]
set out_root [file rootname $::env(ECO_OUT)]
file mkdir [file dirname $::env(ECO_OUT)]

# libraries, database, level settings and constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_SETTINGS)
if {![dict exists $eco_rounds $round]} {
  utl::error FLW 970 "$::env(ECO_SETTINGS) has no round $round"
}
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

# slack at both corners, failing endpoints and electrical misses
proc timing_lines {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lappend lines [format "%s: failing endpoints setup %d, hold %d; slew violations %d, capacitance %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set census [cell_census]
  lappend lines [format "%s: cells %d, area %.1f um2, SLVT %d (%.2f%%)" $label [dict get $census cells] \
    [dict get $census area] [dict get $census SLVT] [expr {100.0 * [dict get $census SLVT] / [dict get $census cells]}]]
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Parasitics extracted by the flow's own rules, written beside the round's
# database and read at both corners, since the kit has one rule set.
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Sign-off's parasitics serve only where its run read this very database,
# which its report names by digest among its inputs.
set parasitics "extracted from the start database"
set signoff_run [expr {[info exists ::env(ECO_SIGNOFF_RUN)] ? $::env(ECO_SIGNOFF_RUN) : ""}]
if {$signoff_run ne "" && [file exists $signoff_run/report.json] && [file exists $signoff_run/parasitics/SS.spef]} {
  set digest [lindex [exec sha256sum $::env(ECO_START)] 0]
  set json [open $signoff_run/report.json]
  if {[string first "\"$digest\"" [read $json]] >= 0} {
    read_spef -corner slow $signoff_run/parasitics/SS.spef
    read_spef -corner fast $signoff_run/parasitics/FF.spef
    set parasitics "read from $signoff_run/parasitics"
  }
  close $json
}
# Extraction rewrites the wires that it reads, and the start database's
# DEF then lost wire ends and patches against its database (sign-off's
# gds/wires check, 14 items on M2). A round that holds wires writes them
# back as they stand, so it reads the extraction that the flow wrote with
# its start database instead.
set start_spef [file rootname $::env(ECO_START)].spef
if {![string match read* $parasitics] && [info exists eco_hold_wires] && $round in $eco_hold_wires
    && [file exists $start_spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
  }
  set parasitics "read from $start_spef"
}
if {![string match read* $parasitics]} {
  extract_routed $out_root.start.spef
}
report_parasitic_annotation
# port budgets follow the mean clock arrival, known only with parasitics
read_sdc $eco_sdc

set report [list "round $round on [file tail $::env(ECO_START)], core_clk [get_property [get_clocks core_clk] period] ps" \
  "parasitics $parasitics"]
lappend report {*}[timing_lines before]

# the start as it stands, fill aside: every cell's master, place and
# status, every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# The incremental global route drops the wires of every net on a cell that
# an edit touches, a Vt swap too, and a clock net at a swapped flop with
# them. A round that holds wires keeps a copy of each wire to put back on
# a net whose pins stayed where they were.
set wire_copies [dict create]
if {[info exists eco_hold_wires] && $round in $eco_hold_wires} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set wire_copies [$net getName] $copy
  }
}

# The clock tree is frozen: its nets and the cells that drive them are
# left to no repair.
set clock_nets [lmap net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net
}]
foreach net $clock_nets {
  $net setDoNotTouch true
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch true
    }
  }
}

# Port nets take no edit: the trunk's port buffers stand at their pins by
# design, and a hold buffer behind one of them came before a router crash
# on the port net axn_awaddr[21] in an earlier trunk round.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  dict set port_nets [$net getName] 1
  $net setDoNotTouch true
}

# routing state for the changed nets
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The incremental global route, which also estimates the changed nets
# during the edits, spent over 15 minutes in maze routing on the trunk with
# the default 50 congestion iterations. Its guides need not be free of
# overflow, since the detailed router resolves what is left.
remove_fillers
log_cmd global_route -start_incremental -congestion_iterations 5 -allow_congestion
est::set_parasitics_src detailed_routing

# Buffering on a routed database builds its trees from the global routes
# that the router rebuilds from the wires, and on the trunk those miss pins
# (RSZ-0074, a route that reached 1 of 10 pins). Slew repair therefore
# estimates the nets that it changes from placement, and setup repair in
# the rounds sizes and swaps without buffering. Every net left alone keeps
# its extracted parasitics.
proc repair_slew {args} {
  est::set_parasitics_src placement
  log_cmd repair_design {*}$args
  est::set_parasitics_src detailed_routing
}

# Hold repair leaves endpoints in a round (RSZ-0064): on the trunk it
# stopped 15.9 ps short on a hop's scan input with over 600 ps of setup
# slack. Each load still short of the margin at the fast corner gets one
# more hold buffer a pass, as long as its setup slack can take one.
proc repair_hold_loads {margin} {
  set count 0
  for {set pass 0} {$pass < 8} {incr pass} {
    # endpoints first: a later timing query frees the path ends
    set pins [lmap path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] { get_property $path endpoint }]
    set loads {}
    foreach pin $pins {
      if {![get_property $pin is_port] && [get_property $pin slack_max] >= 3 * $margin} {
        lappend loads [get_full_name $pin]
      }
    }
    if {![llength $loads]} break
    foreach load $loads {
      incr count
      insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $load \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    }
  }
  utl::info FLW 974 "$count hold buffers ahead of single loads"
}

# insert_buffer legalizes its buffer on the detailed placer's grid and
# crashed (SIGFPE in Opendp::pointOffMacro) before the placer had run in the
# session. A legalization with every cell locked builds the grid and moves
# nothing.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the round's edits, as the level's settings give them
eval [dict get $eco_rounds $round]
lappend report {*}[timing_lines edited] "worst setup paths at slow after the edits: slack (ps), cells, start -> end" \
  {*}[path_lines 10 slow]

# Cells added, resized and removed by the edits. A Vt swap keeps the
# cell's pins where they were (the flavors' LEF differ only in the implant
# layer), so a swapped cell neither moves nor loses its wires.
set added {}
set resized {}
set swapped {}
set flops_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    if {[[$inst getMaster] isSequential]} {
      incr flops_added
    }
  } elseif {$master ne [set was [lindex [dict get $start_cells $name] 0]]} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $master ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $was ""]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]

# no flop added, and the level's share of SLVT cells within its limit
if {$flops_added > 0} {
  utl::error FLW 973 "round $round added $flops_added flops"
}
set census [cell_census]
set slvt_share [expr {100.0 * [dict get $census SLVT] / [dict get $census cells]}]
if {$slvt_share > $eco_slvt_limit} {
  utl::error FLW 972 [format "round %s leaves %.2f%% of the cells SLVT, limit %s%%" $round $slvt_share $eco_slvt_limit]
}

# Only added and resized cells may move: every other placed cell is locked
# while the placer legalizes, and set back to PLACED after it. The router
# found no access point on the scan inputs of two unchanged flops beside a
# hold buffer (DRT-1231) in the tile's round, so a moving cell keeps one
# site from its neighbours.
set locked {}
set free [dict create]
foreach inst [concat $added $resized] {
  dict set free [$inst getName] 1
}
set free_cells {}
foreach cell [get_cells *] {
  if {[dict exists $free [[sta::sta_to_db_inst $cell] getName]]} {
    lappend free_cells $cell
  }
}
if {[llength $free_cells]} {
  set_placement_padding -instances $free_cells -left 1 -right 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $free_cells]} {
  set_placement_padding -instances $free_cells -left 0 -right 0
}
check_placement

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $inst
  }
}

# A round run for its estimate alone (ECO_EDITS_ONLY) stops here.
if {[info exists ::env(ECO_EDITS_ONLY)] && $::env(ECO_EDITS_ONLY)} {
  lappend report [format "cells: %d at the start, %d added, %d removed, %d resized, %d swapped in Vt, %d moved; flops added %d" \
    [dict size $start_cells] [llength $added] $removed [llength $resized] [llength $swapped] [llength $moved] $flops_added]
  lappend report "edits only: no routing, no database written"
  write_lines $::env(ECO_REPORT) $report
  exit
}

# Every signal wire goes, and the detailed router routes the level afresh
# on the incremental global route's guides. Its first iteration rerouted
# the whole level whatever a round had changed, while the wires kept beside
# the changed cells left the scan inputs of unchanged flops without an
# access point (DRT-1231) in three tile rounds and a port net broken in a
# trunk round. A round that the level's settings list in eco_hold_wires
# loses only the wires of changed nets and of the cells that it added,
# resized or moved, and holds every other wire through the route.
proc destroy_wires {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set changed_nets 0
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    incr changed_nets
    lappend changed $net
  }
}
set route_level [expr {$changed_nets || [llength $added] || [llength $resized] || [llength $moved]}]
set hold_wires [expr {$route_level && [info exists eco_hold_wires] && $round in $eco_hold_wires}]
if {$hold_wires} {
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  destroy_wires [concat $added $resized $moved]
} elseif {$route_level} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
log_cmd global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $out_root.congestion.rpt

# copies back on nets that lost their wires but not their pins' places
set restored 0
if {[dict size $wire_copies]} {
  set touched [dict create]
  foreach net $changed {
    dict set touched [$net getName] 1
  }
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name copy} $wire_copies {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
    }
  }
  set wire_copies [dict create]
  utl::info FLW 988 "$restored wires that the global route dropped put back"
}
set route_violations 0

# held nets: special for the route, with their wires detached
set held [dict create]
if {$hold_wires} {
  set layer_ids [held_layer_ids]
  set grid [changed_cell_grid [concat $added $resized $moved] 0.5]
  set odd_shapes 0
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set digest [wire_digest [$net getWire]]
    lassign [hold_net $net $layer_ids $grid] wire odd guides
    if {$wire eq ""} {
      # a net held in an earlier round lost its guides
      if {![llength [$net getGuides]]} {
        utl::error FLW 985 "net [$net getName] beside a changed cell has no route guides"
      }
      odb::dbWire_destroy [$net getWire]
      incr released
      continue
    }
    incr odd_shapes $odd
    dict set held [$net getName] [list $net $wire $digest $guides]
  }
  if {$odd_shapes} {
    utl::error FLW 991 "$odd_shapes wire shapes with an odd width could not be held"
  }
  clear_pin_access
  set to_route 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr to_route
    }
  }
  utl::info FLW 983 "[dict size $held] nets hold their wires, $to_route nets to route, $released of them beside changed cells"
}

# Detailed routing with the router's usual options from the flow. A round
# that changes no net keeps its wires and skips it.
if {$route_level} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  # A pin left without an access point (DRT-1231) costs the whole routing
  # run. Its cell's nets lose their wires and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route -output_drc $out_root.drc.rpt -verbose 1 {*}$route_args} message]
    set routing_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $routing_log]
    if {$attempt >= 3 || ![llength $pins] || $hold_wires} {
      error $message
    }
    set insts {}
    foreach line $pins {
      regexp {Pin (\S+) does} $line -> pin
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for $pin"
      }
      utl::warn FLW 975 "detailed routing stopped at $pin, routed again without the wires of [$inst getName]"
      lappend insts $inst
    }
    destroy_wires $insts
  }
  unset routing_log
  if {[file exists $out_root.drc.rpt]} {
    set drc [open $out_root.drc.rpt]
    set route_violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
}

# Held nets get their wires back, and each wire must be as it was.
set held_changed 0
dict for {name entry} $held {
  lassign $entry net wire digest guides
  release_net $net $wire $guides
  if {[$net getWire] eq "NULL" || [wire_digest [$net getWire]] ne $digest} {
    incr held_changed
  }
}
if {$held_changed} {
  utl::error FLW 984 "$held_changed of [dict size $held] held nets lost or changed their wires"
}
if {![design_is_routed]} {
  utl::error FLW 971 "round $round left nets unrouted"
}
set antenna_violations [check_antennas]

# fill and supply connection of the new cells
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $out_root.sdc

extract_routed $out_root.spef
read_sdc $eco_sdc
lappend report [format "cells: %d at the start, %d added, %d removed, %d resized, %d swapped in Vt, %d moved; flops added %d" \
  [dict size $start_cells] [llength $added] $removed [llength $resized] [llength $swapped] [llength $moved] $flops_added]
lappend report [format "nets changed %d, detailed route violations %d, antenna violations %d" \
  $changed_nets $route_violations $antenna_violations]
if {$hold_wires} {
  lappend report [format "wires held through the route on %d nets, %d of them changed; %d nets beside changed cells routed again" \
    [dict size $held] $held_changed $released]
}
lappend report {*}[timing_lines after]
lappend report [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {[lindex [exec grep VmHWM /proc/[pid]/status] 1] / 1048576.0}]]
write_lines $::env(ECO_REPORT) $report

