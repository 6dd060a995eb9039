Repair and ECO rounds on the routed databases
=============================================

The base revision's last stage and the ECO revision's rounds are one
script, ``flow/lib/eco_round.tcl``, run on a routed database with the
level's settings from ``flow/tile/eco.tcl`` or ``flow/trunk/eco.tcl``
(``make tile-repair``, ``trunk-repair``, ``tile-eco``, ``trunk-eco``). A
round reads sign-off's extracted parasitics where sign-off's run read that
very database, or extracts with the flow's own rules, repairs, legalizes
only the added and resized cells, routes the changed nets again and writes
its database, SPEF and a report of slack before and after. The runs below
started from copies of the routed tile with fanout trees and of the second
routed trunk (on the recorded tile's views), ``NUM_CORES`` 4, with the
scripts as committed in the change that adds them. Slack here is
the flow's view, both corners in one session and ``scan_en`` free; on the
routed bases it reads as sign-off does for setup at SS and hold at FF
(trunk -141.1 and -49.1 ps, tile -45.8 and -4.1 ps).

Three tool problems shaped the round. On the routed trunk, buffering with
the routed parasitics source stopped in the first repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_parser/u_input/_1624_/Y' and net 'u_parser/u_input/_0624_' at grid
   (6555, 187815): found route to 1 pins, expected 10

Estimating every changed net from placement instead took the trunk's
setup from -141.1 to -174.9 ps under sizing alone, against -78.3 ps with
the routed source. The round therefore repairs slew with placement
estimates (``repair_slew``), and setup with Vt swaps and sizing only
(``-sequence vt_swap,sizeup``) on the routed source, where the router's
incremental routes estimate the changed nets and every other net keeps its
extracted parasitics. The incremental global route spent over 15 minutes
in maze routing with 50 congestion iterations and now runs 5, with the
overflow left to the detailed router. Hold repair stopped 15.9 ps short on
``u_hop_4/bus_out_data[4]`` SI with 606 ps of setup slack (RSZ-0064), so
each load still short of the margin gets one more hold buffer a pass
(``repair_hold_loads``, 9 buffers on the trunk, FF hold -15.9 to -4.2 ps in
the probe).

The tile's first repair round routed for 45 minutes and stopped in the
third iteration on an unchanged flop::

   [ERROR DRT-1231] Pin u_conv1/u_bias2/q\[7\]$_SDFF_PN0_/SE does not have access point

The round now also reroutes the nets of every cell that abuts a changed
cell in its row, and on DRT-1231 destroys the wires of the named cell's
nets and routes again, at most three times. Its second run was killed by
the kernel's OOM killer at 18.4 GB while another level's detailed route
(18 GB) and a placement shared the machine, so no routed tile round exists
yet.

No routed round finished. The trunk's repair round (925.9 ps) routed for
55 minutes and was ended at 70% of the router's second iteration, to give
the memory to the new tile's detailed routing (4,506 violations there). Its first iteration had left
11,050 violations, against 11,617 for the trunk's whole route, so the
router reroutes the whole level whatever the round changed. Iteration 0
took about 42 minutes at 4 threads and 12.6 GB, against 21 minutes at 8
threads for the whole route, and a round costs a full detailed route.

A third trunk repair round, on a copy of the trunk routed on the new outline
(the trunk-outline run, views of the tile from its global route), used the
recorded sign-off run's parasitics, which read that very database. Its
edits took hold at FF from -71.0 ps (556 endpoints, TNS -10.25 ns) to
-11.5 ps by the flow's estimate with 141 hold buffers and 8 more ahead of
single loads, and added 121 slew buffers; setup on ``fabric_clk`` stayed at
-47.7 ps (``u_axi_w/u_group_8/spare_valid``), which sizing and Vt swaps
cannot mend. Its detailed route ran 55 minutes at 4 threads and had reached
60% of the second iteration with 10,011 violations when it was ended to
keep the tile's and the clean-build trunk's routing within the machine's
memory.

A fourth round ran on a copy of the clean build's routed trunk
(runs/signoff-clean.rst, on the routed tile's views), at 6 threads and then
8, extracting with the flow's own rules. Its edits took setup at SS from
-96.4 to -79.1 ps and hold at FF from -41.1 ps (274 endpoints, TNS -2.79
ns) to +4.5 ps by estimate, with 122 slew buffers, 47 hold buffers and 2
more ahead of single loads. The kernel's OOM killer ended its first
detailed route at 15.1 GB, while two other routes, two sign-off runs and a
CI check shared the machine. Run again with the same edits, its detailed
router stopped in the first iteration and then crashed::

   INSTTERM: (INST/CELL/TERM/NET) input810 BUFx2_ASAP7_75t_L Y net809
   INSTTERM: (INST/CELL/TERM/NET) hold3903 BUFx2_ASAP7_75t_R A net809
   Error: checkConnectivity break, net axn_awaddr[21]
   Segmentation fault      openroad ... flow/lib/eco_round.tcl

A hold buffer had gone behind the port buffer of ``axn_awaddr[21]``, on
the net that the port buffer drives. Why the router found the port's own
net broken was not traced; the round takes the wires off every net whose
pins changed and every net of a cell that moved. No routed round has
finished, so the trunk's hold at FF stays open.

.. list-table:: Edits alone, no routing (estimated parasitics on the changed nets)
   :header-rows: 1

   * - Round
     - Setup WNS at SS (ps), before / after
     - Hold WNS at FF (ps), before / after
     - Added, resized
     - SLVT after
   * - tile repair, 925.9 ps
     - -45.8 / +5.1
     - -4.1 / +5.2
     - not counted (109 slew buffers, 126 resized, 101 of them by Vt)
     - not counted
   * - tile ECO setup, 888.9 ps, from the base
     - -82.8 / -15.7
     - -4.1 / +10.0
     - 440 (0.76%), 632
     - 1.91%
   * - trunk ECO setup, 888.9 ps, from the base
     - -178.1 / -78.3
     - -49.1 / -16.8
     - 829 (2.42%), 544
     - 2.87%

The tile's remaining ECO miss is a MAC accumulator
(``u_conv1/g_lane[4].u_lane/acc[20]``, -15.7 ps), and the trunk's is the
``axn_wvalid`` input path into the outer W groups on ``fabric_clk``, whose
period the ECO does not change (-78.3 ps). The trunk's ECO figures start
from the unrepaired base, so its 324 slew buffers count as added there; from
the repaired base they belong to the base revision.

``scripts/eco_count.py`` counts added, removed, resized and moved standard
cells and added flops between two DEF files. ``make eco-count-fault`` runs it
on a copy of ``tests/cases/eco_count/start.def`` with a scan flop added and
two cells moved, and it fails as it must::

   FAIL eco_count fault: 1 cells added of 20 (5.00%), limit 2%
   FAIL eco_count fault: 2 cells moved of 20 (10.00%), limit 5%
   FAIL eco_count fault: 1 flops added, limit 0

On real layouts, the recorded tile against the tile with fanout trees
reads 4,711 added (7.87%) and 9,275 moved (15.50%) and fails.

A round of Vt swaps alone (``repair_timing -sequence vt_swap``) on the base
tile at 888.9 ps took setup from -82.8 to -18.4 ps by estimate with 672
swaps, but also sized up 8 cells and swapped pins on 19, which opened nets
and sent it into routing, where it was ended for the same reason. The round
now skips routing when no net opens, and swaps no longer count as resized.

Not run or not met at the time of the runs above: any routed round. The
base revision's repair rounds have since routed at both levels
(runs/tile-repair.rst, runs/trunk-repair.rst). Still not run: a routed ECO
round and its finish at either level (a tile ECO round at 888.9 ps reached
routing, +32.5 ps at SS and +15.0 ps of hold at FF by estimate with 4.79%
SLVT, and was stopped to give the machine to the tile's second repair
round), the ECO tile's views, the trunk round on them, the ECO sign-off runs
(``signoff/tile_eco.toml`` and ``signoff/trunk_eco.toml`` only passed
``signoff validate``) and the views of either revision. An edit-only trunk
ECO round at 888.9 ps on the repaired trunk read -34.1 ps at SS, all of it
on ``fabric_clk``, whose period the ECO does not change.

Rounds that route the level afresh
----------------------------------

The round script was changed in four places after the runs above, each
from a failure seen in a run:

- ``insert_buffer`` legalizes its buffer on the detailed placer's grid, and
  before the placer had run in the session it crashed (SIGFPE in
  ``Opendp::pointOffMacro``). A round now legalizes once with every cell
  locked before its edits, which builds the grid and moves nothing.
- Port nets take no edit (``set_dont_touch``): a hold buffer behind the
  port buffer of ``axn_awaddr[21]`` came before the trunk round's router
  crash. Marking the port buffers themselves as well stopped slew repair
  (RSZ-3006, a load pin on a port buffer was ``dont_touch``), so only the
  nets are marked.
- Added and resized cells keep one site from their neighbours while they
  are legalized, and a router stop on a pin without an access point
  (DRT-1231) takes the wires off every instance that the router names.
- Since the router's first iteration reroutes the whole level anyway, a
  round that changes anything removes every signal wire and routes the
  level afresh on the incremental global route's guides. With wires kept
  beside the changed cells, the tile's round stopped twice on DRT-1231 at
  scan inputs of unchanged flops beside its two hold buffers
  (runs/tile-repair.rst); routed afresh, it finished with 0 violations.

Hold repair now keeps 20 ps of setup slack (``-setup_margin``), and a last
sizing pass for setup follows it: in an edit-only trunk round, the hold
buffers on the ``fout_ready`` inputs had taken those paths from +10.0 to
-24.6 ps of setup by estimate and left 193 endpoints failing; with the
setup margin, 9 failed, all of them ``axn_wvalid`` into the outer W groups
(-26.2 ps), which sizing cannot mend.

Routing the level afresh moves slack against the round's estimate: the
tile's first finished round came out 47 ps below its estimate on setup and
26 ps below on hold. The tile's rounds therefore aim 50 ps above on setup
and 15 ps above on hold; a 25 ps hold margin was tried first and put about
5,800 hold buffers into the tile at the edits, so that round was stopped
before routing.

The tile's ECO rounds
---------------------

Two routed rounds ran at 888.9 ps on the signed-off tile
(runs/tile-repair.rst), 6 threads, with the flow of the commit that records
them. The first (``setup``) read sign-off's own parasitics, since the
recorded sign-off run had read that very database; the second
(``resize``) read the flow's extraction of the first round's layout.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before / edited / routed (ps)
     - Hold at FF before / edited / routed (ps)
     - Added, resized, Vt swaps, moved
     - SLVT after
     - Time, memory
   * - setup, margin 50 ps
     - -24.0 / +35.2 / -16.2 (1 endpoint)
     - +9.1 / +15.0 / +9.4
     - 170, 263, 787, 159
     - 4.68%
     - 51.1 min, 22.4 GB
   * - resize, margin 60 ps
     - -16.2 / +32.9 / -17.0 (1 endpoint)
     - +9.4 / +15.0 / +10.8
     - 79, 96, 393, 56
     - 5.26%
     - 53.2 min, 22.6 GB

Both rounds came out about 50 ps below their estimate on the same
endpoint, conv2's lane 3 accumulator into the skip add's requantizer
(``u_skip_add/g_unit[3].u_requant/value_q[23]``), where an AO21x2 drives
21.6 fF of routed wire to the last XOR2 with 100 ps of slew::

   1053.1 v u_skip_add/_9401_/Y (AND2x2_ASAP7_75t_SL)
   1094.0 v u_skip_add/_9402_/Y (AO21x2_ASAP7_75t_SL)    21.6 fF, 100.3 ps slew
   1181.2 ^ u_skip_add/_9403_/Y (XOR2x2_ASAP7_75t_SL)     87.2 ps
   -17.0 slack (VIOLATED)

Every cell on that path is already SLVT but for two of the three hold
buffers at its start. A round of Vt swaps alone, which would keep every
wire, reached only -12.5 ps by estimate (``-sequence vt_swap
-skip_pin_swap``; without the second option ``repair_timing`` also swapped
the pins of three gates, which opens nets and sends a round into routing).
A wire length limit on every net (``repair_design -max_wire_length 60``)
put 2,989 buffers on 1,974 nets, beyond the ECO's 2% of added cells, and
read setup worse by estimate (``RSZ-0065``: the resizer puts the best
repeater spacing at 151 um). Neither was routed.

The third round (``wire``) buffers, beside its driver, each net on a path
within 60 ps of the period whose farthest load lies more than 50 um away
(``buffer_long_drives``): 57 nets, 98 cells added in all, +23.9 ps at SS by
estimate, the skip add's path at +40.7 ps. Routed afresh (49.1 minutes,
22.6 GB), it lost 22.7 ps against its estimate instead of about 50::

   cells: 67103 at the start, 98 added, 0 removed, 5 resized, 12 swapped in Vt, 4 moved; flops added 0
   nets changed 196, detailed route violations 0, antenna violations 0
   after slow: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 31.0 ps, TNS 0.0 ps
   after fast: setup WNS 186.0 ps, TNS 0.0 ps, hold WNS 11.5 ps, TNS 0.0 ps
   after: failing endpoints setup 0, hold 0; slew violations 0, capacitance 0

.. list-table:: The tile's ECO revision, cumulative against the signed-off base
   :header-rows: 1

   * - After round
     - Setup at SS, 888.9 ps (ps)
     - Hold at FF (ps)
     - Cells added
     - SLVT
   * - base
     - -24.0 (5 endpoints)
     - +9.1
     - 
     - 3.48%
   * - setup
     - -16.2 (1)
     - +9.4
     - 170
     - 4.68%
   * - resize
     - -17.0 (1)
     - +10.8
     - 249
     - 5.26%
   * - wire
     - +1.2
     - +11.5
     - 347
     - 5.37%

The counts are the rounds' own (cells against each round's start); the
sign-off run's ``frozen`` check counts against the base.

``make eco-rounds-tile`` ran ``signoff run signoff/tile_eco.toml --only
equiv,frozen`` on each round's own database (``-D database=eco_setup``,
``eco_resize``, ``eco_wire``), each with its own ``--out``: every round
passed both (``SIGNOFF PARTIAL tile_eco: 2 passed``). The whole sign-off run
of the final layout gave::

   SIGNOFF PASS tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +1.2 ps at SS and hold +11.5 ps at FF at 888.9 ps, 0.57% of the
base's cells added and 0.36% moved, and 66.9 mW with the workload at that
period. Its first run, on the second round's layout, had failed ``power``
and ``ir`` only because the workload ran at the base period; the ECO
configuration now passes the bench the ECO period (``[power] workload``).

The trunk's round, a trial on the previous base
-----------------------------------------------

``make trunk-eco`` ran once on a copy of the previous trunk build after its
second repair round (runs/trunk-axi-handshake.rst), which the grid change
below the tiles has since replaced (runs/trunk-grid-rail.rst), 6 threads,
with the flow of commit 4006109 and the views rule below. Its first attempt
never reached the round: the ECO tile's views were written by a make of
``trunk-tile-views`` into their own folder, where that target's file met the
ECO rule again, and make recursed until it failed. The ECO views now have a
pattern rule of their own (``flow/lib/eco.mk``), one corner a session, and the
trunk's rounds wait for all three corners and the LEF.

The ``setup`` round then read the flow's extraction of its start and gave::

   before slow: setup WNS -5.8 ps, TNS -14.1 ps, hold WNS 6.7 ps, TNS 0.0 ps
   edited slow: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 15.1 ps, TNS 0.0 ps
   cells: 65050 at the start, 2 added, 0 removed, 0 resized, 37 swapped in Vt, 0 moved; flops added 0
   nets changed 4, detailed route violations 0, antenna violations 0
   after slow: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
   after fast: setup WNS 164.8 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps

Only four endpoints missed at 888.9 ps, the worst the parser's input skid
buffer, so Vt swaps and two buffers met the period. The detailed route still
took 73 minutes for four changed nets (14.4 GB), since the router's passes
run over the whole trunk. No sign-off run read this layout.

The trunk's round on the final base
-----------------------------------

``make trunk-eco`` ran on the base after its third repair round
(runs/trunk-slew-split.rst), with the flow of commit 8918f8a, 8 threads, on
the ECO tile's views. It read sign-off's parasitics of that base from a run
of ``signoff run signoff/trunk.toml --only parasitics`` (the round takes
them where the run's report names the start database by its digest), and
split four nets over 160 ps (14 buffers) before its slew and hold repair::

   parasitics read from /work/main/build/signoff/trunk_spef/parasitics
   before slow: setup WNS -7.0 ps, TNS -11.2 ps, hold WNS 15.4 ps, TNS 0.0 ps
   edited slow: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   cells: 65217 at the start, 15 added, 0 removed, 0 resized, 3 swapped in Vt, 0 moved; flops added 0
   nets changed 20, detailed route violations 0, antenna violations 0
   after slow: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
   after fast: setup WNS 173.1 ps, TNS 0.0 ps, hold WNS 12.6 ps, TNS 0.0 ps
   after: failing endpoints setup 0, hold 0; slew violations 1, capacitance 0
   run time 75.2 min, peak memory 18.2 GB

The one slew miss, read on the round's database with its extraction, is at
the far end of a long net::

   Pin                                    Limit    Slew   Slack
   wire4759/A                            320.00  320.84   -0.84 (VIOLATED)
   NET net1713 loads 13 driver BUFx16f_ASAP7_75t_R hpwl 149.0 worst_slew 320.8

It has 13 loads, fewer than the split's group of 24, so the split passes it
by, and the slew repair's placement estimate passed it too. A second round
on it was not run. ``make eco-count-trunk`` on the two final DEFs::

   eco_count trunk: 37460 cells at the start, 15 added, 0 removed, 3 resized, 0 moved, 0 flops added
   PASS eco_count trunk: 0.04% added, 0.00% moved, no flop added

``signoff run signoff/trunk_eco.toml --record -j 6`` on that layout was cut
off part way through DRC (264 of 706 windows) when the machine was
replaced, and its database was lost with the build folder, so this round
has no sign-off figures.

Span split for the next trunk round
-----------------------------------

The round's split passed ``net1713`` by because its 13 loads fit in one
group, and the wire's length (149 um), not the load count, set its slew.
``split_slow_loads`` now takes an optional span: a group of loads wider than
the span is bisected as well, and a net whose loads spread wider than it is
split even with few loads. The ``setup`` round calls it a second time, after
the split by count, for nets over 240 ps (75% of the limit) at a span of 60
um; the base rounds call it without a span and are unchanged. No round has
run with it yet.
