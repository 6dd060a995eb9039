Levels rebuilt from an empty build folder
=========================================

The build folder that held every earlier database was lost with the machine
that held it, so each level is built again from an empty folder with the
committed flow, stage by stage with its own make targets.

Tile
----

The tile was rebuilt from an empty folder with
``make NUM_CORES=8 trunk-tile-views`` (synthesis, the flow, both repair
rounds and the trunk's views of the tile), on the flow of commit 8918f8a,
whose tile flow files are those of every later commit up to this record. It
took 2 hours 44 minutes: 70 minutes to the routed base, 46.1 minutes for the
first round and 35.7 minutes for the second.

Reproduction
~~~~~~~~~~~~

Up to the routed base the rebuilt tile equals the recorded one at every
stage read: global route -15.6 ps at SS (11 endpoints), +2.6 ps hold at FF
and -52.6 ps at 888.9 ps, and after routing -73.3 ps, -9.0 ps at FF, 136
slew misses and 58,713 cells, as in runs/tile-control-trees.rst. The first
repair round made the same edits (1,907 cells added, 241 resized, 697
swapped in Vt, 154 moved), but its route read differently, and from there
the tile is a new one::

   after slow: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   after fast: setup WNS 222.9 ps, TNS 0.0 ps, hold WNS -6.5 ps, TNS -11.4 ps
   after: failing endpoints setup 0, hold 2; slew violations 7, capacitance 0

The record of that round (runs/tile-repair.rst) gives +9.0 ps, -6.7 ps at
two endpoints and 11 slew misses. The second round then added 481 cells
where it had added 436. The thread count was the same, and the cause was
not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded tile
     - Rebuilt tile
   * - Setup WNS at SS (ps)
     - +13.0
     - +26.0
   * - Hold WNS at FF (ps)
     - +9.1
     - +10.7
   * - Slew misses
     - 0
     - 0
   * - Setup at SS at 888.9 ps (ps)
     - -24.0, 5 endpoints
     - -11.0, 2 endpoints
   * - SRAM lead at FF (ps)
     - 26.1 to 70.8
     - 30.4 to 69.0
   * - SRAM lead at SS (ps)
     - 53.8 to 105.3
     - 58.0 to 105.8
   * - Cells, SLVT
     - 61,056, 3.48%
     - 61,101, 3.50%

Setup and hold figures are the flow's own after the second round's route.
The worst SRAM paths keep 194.6 ps of setup into the macros and 13.0 ps of
hold at their inputs, and read data keeps 203.9 ps of setup and 79.8 ps of
hold. The register tree's mean insertion is 382.9 ps at SS and 242.1 ps at
FF, as before.

Sign-off
~~~~~~~~

``signoff run signoff/tile.toml -j 4 --record`` on the rebuilt tile (checkout
at commit 71d713c, 25 minutes)::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack at SS, func
     - +26.0 ps
   * - Hold slack at FF
     - +10.7 ps
   * - Port-register skew
     - 35.2 ps
   * - Clock slew
     - 48.2 ps
   * - Static IR drop
     - 0.73% (5.08 mV)
   * - DRC, router violations
     - 0, 0
   * - Power
     - 65.0 mW
   * - Mutants
     - 93.3% of all, 85% in control logic
   * - Coverage
     - 100% of lines, 99.6% of branches
   * - Cells placed
     - 61,101

The run wrote its figures to runs/signoff.csv, so the tile's row there is
this tile's. The trunk's views in ``build/trunk/tile`` come from this tile.

ECO rounds on the rebuilt tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make NUM_CORES=8 tile-eco`` ran the ECO revision's three rounds on the
rebuilt base at 888.9 ps, the first with the parasitics of a ``signoff run
signoff/tile.toml --only parasitics`` on that base. Each round routes the tile
afresh, and each lost 23 to 40 ps against its estimate:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (ps)
     - Edits, estimate (ps)
     - Routed (ps)
     - Hold at FF (ps)
     - Cells added, resized, swapped in Vt
     - Run time (min)
   * - ``setup``
     - -11.0
     - 
     - -37.5, 7 endpoints
     - +12.1
     - 119, 235, 848
     - 43.4
   * - ``resize``
     - -37.5
     - +30.8
     - -9.2, 5 endpoints
     - +11.8
     - 55, 110, 369
     - 37.8
   * - ``wire``
     - -9.2
     - +13.7
     - -13.3, 3 endpoints
     - +14.0
     - 125, 6, 24
     - 38.0

Setup is at SS at 888.9 ps, by the flow's extraction after each round's
route. The earlier tile's rounds ended at +1.2 ps at sign-off
(runs/eco-rounds.rst). Here the last misses are conv1's broadcast
``pass4`` into the lane accumulators (``u_conv1/g_lane[6].u_lane/acc[22]``,
23 cells), which the third round's estimate had at +13.7 ps.

Two fourth rounds were tried on the third round's routed tile and its
extraction, with ``repair_timing -setup -setup_margin 15 -sequence vt_swap``
alone. It swapped no cell in Vt, since none on those paths had a faster
flavor left that helped, but swapped the inputs of six cells, which took
the estimate to +7.6 ps. Swapped pins change nets, so the round routed:

- Routed afresh, as every round does, it read -22.0 ps at four endpoints
  (hold +14.2 ps at FF), 39.7 minutes.
- With the wires of unchanged nets kept and only the six changed nets
  unrouted, the detailed router's first iteration routed every net again
  over the kept wires and stood at 769,347 violations at 30% of it. It was
  stopped.

Neither is kept, so the ECO tile on the rebuilt base stands at -13.3 ps by
the flow's extraction after the ``wire`` round, and no sign-off run has
read it. The rounds lose more to routing afresh than the margins that they
aim at; a round that reroutes only the changed nets would need the router
to keep the other wires, which this attempt did not achieve.

Trunk
-----

``make NUM_CORES=8 trunk-repair`` started on the rebuilt tile's views
(checkout at commit 71d713c, whose trunk flow is that of commit 8918f8a for
the base). The trunk reached its routed base in 72 minutes. With new tile
views it is a new trunk, and it differs from the earlier one from the
routed base on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier trunk, setup SS / hold FF (ps)
     - Rebuilt trunk, setup SS / hold FF (ps)
   * - Routed
     - -14.4 / -17.8, 23 slew misses
     - +1.1 / -30.9 (164 endpoints)
   * - First repair round
     - +8.9 / +7.8, 28 slew misses
     - +3.6 / +7.5, 75 slew misses
   * - Second repair round
     - +5.0 / +12.7, 39 slew misses
     - +10.2 / +9.3, no slew miss

The first round added 2,281 cells (37,504 in all, SLVT 0.38%) in 61.6
minutes at 17.2 GB. The second split 21 nets behind 84 buffers and added
297 cells in all (37,801, SLVT 0.43%) in 57.8 minutes at 20.0 GB. The
figures are the flow's own, both corners in one session.

The machine was replaced while the third round (``split``) ran, but the
build folder survived, so the round was run again from the second round's
database (``make -o .../eco_settle.odb .../eco_split.odb``, 8 threads). It
split 35 nets behind 134 buffers and added 318 cells (38,119 in all, SLVT
0.52%) in 51.6 minutes at 14.5 GB: setup +20.4 ps at SS, hold +11.3 ps at
FF and no slew miss by the flow, no router marker. Its make rule then
failed after the round's report, because ``flow/lib/eco_round.tcl`` had
been edited in the checkout while the round ran and the session read past
the end of the old script into the new one (``Ambiguous command name
"f"`` at line 391). The database, parasitics and report had been written
in full before that line, so the finish ran on them.

Sign-off of the rebuilt trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/trunk.toml -j 6 --record`` from a checkout of commit
7ebcfd2, about 70 minutes, 67 of them in DRC::

   SIGNOFF OPEN trunk (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack at SS
     - +21.0 ps
   * - Hold slack at FF
     - +11.3 ps
   * - Electrical (slew, capacitance)
     - 13 of 13 items passed
   * - DRC, LVS, routing, clocks, macros, levels
     - passed
   * - Power
     - 537.6 mW, each tile with its own run
   * - Static IR drop
     - 5.3853% VDD, 5.7363% VSS at u_tile_1 (tool row, the same figures
       as before to the digit)
   * - Cells
     - 38,119, SLVT 0.52%

The IR check was tried again, as the command had changed since the row
was written; it still puts each tile's current into one node at the middle
of each of the tile's M5 supply pins (37.7 mV at u_tile_1, 166.112 by
208.626 um), so ``trunk:ir`` stays a 'tool:' row.

Own checks on the rebuilt trunk, each on that sign-off run's layout and
parasitics (checkout at commit 381b796):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS: trunk setup +15.5 ps at SS and hold +4.2 ps at FF in
       ``func``, hold inside the tiles 10.7 ps alone and flat
   * - ``make port-clocks``
     - PASS: trunk ``core_clk`` port registers within 31.6 ps of the mean
       at FF (window 44.4 ps), ``fabric_clk`` within 46.0 ps (62.5 ps),
       latest port register at 901.7 ps of the 1,000 ps budget
   * - ``make ir-tiles``
     - PASS: 0.552% VDD, 0.549% VSS against 2.0%
   * - ``make scan-sim-trunk``
     - PASS on all 16 chains, 2,790 s
   * - ``make vt-share-trunk``
     - PASS: 200 of 38,119 cells SLVT (0.52%)
   * - ``make signoff-floorplan``
     - PASS at both levels, channels 12.00 um

ECO round on the rebuilt trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO tile's views were written from the tile after its fourth round
(runs/eco-held-wires.rst) with ``make trunk-eco-views``, one corner a
session, and the trunk's ``setup`` round ran on the rebuilt trunk with them
(checkout at commit 381b796, 8 threads). The round holds every wire that it
does not change, and it read its start parasitics from the flow's own
extraction of the start database::

   before slow: setup WNS -4.7 ps, TNS -20.6 ps, hold WNS -6.6 ps, TNS -6.6 ps
   edited slow: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   cells: 65876 at the start, 19 added, 0 removed, 4 resized, 21 swapped in Vt, 3 moved; flops added 0
   nets changed 32, detailed route violations 0, antenna violations 0
   wires held through the route on 38811 nets, 0 of them changed; 576 nets beside changed cells routed again
   after slow: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   after fast: setup WNS 168.2 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
   run time 10.4 min, peak memory 11.5 GB

The routed slack equals the estimate to 0.1 ps, and no slew miss is left:
the round split ``net1623`` (8 loads over its span, 286.5 ps of routed
slew) and ``net1701`` before the route. The earlier trunk's ECO round,
routed afresh, spent 73 minutes in detailed routing alone.
``make eco-count-trunk``: 0.05% added, 0.01% moved, no flop added (the
tile: 0.49% added, 0.34% moved, no flop added).


The ECO trunk's first sign-off run failed ``electrical`` on the stale
pending row of the earlier layout's slew miss (``nothing fails under the
pending row trunk_eco:electrical:slew/*: remove the row``); the row was
removed and the run started again. ``signoff run signoff/trunk_eco.toml -j
5 --record`` (checkout at commit 381b796, 81 minutes, 78 of them in DRC)::

   SIGNOFF OPEN trunk_eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

Setup +10.7 ps at SS and hold +11.3 ps at FF at 888.9 ps, electrical,
``frozen`` (0.05% of cells added, 0.01% moved), ``equiv``, DRC, LVS,
routing, clocks and power (553.0 mW) pass. ``ir`` is the tool row
(5.5396% VDD, 5.9007% VSS) and ``levels`` holds the ECO tile's open
verdict. ``make eco-rounds-trunk`` ran ``equiv`` and ``frozen`` on the
round's own database: both pass. On that run's layout, ``make port-clocks``
with the ECO runs passes (trunk ``core_clk`` within 31.6 ps of the mean at
FF, window 44.4 ps), ``make ir-tiles`` reads 0.576% and 0.573% and the
SLVT share is 0.58%.

``make flat-timing`` with the two ECO runs and ``CORE_CLK_PERIOD=888.9``
(``FLAT_BUILD=build/checks/flat-eco``) fails in one session::

   FAIL flat_timing trunk func SS: setup WNS -19.2 ps, TNS -1800.6 ps
   flat_timing trunk func SS: worst setup    -19.2 ps  u_hop_3/bypass$_SDFFE_PN1P_/QN -> u_tile_3/u_out/skid_data[22]$_DFFE_PP_/D

Hold passes everywhere (+0.1 ps at FF on ``fout_ready``, +11.2 ps inside
the tiles). The same path family is the base's worst flat path too (+15.5
ps at 925.9 ps), 34.7 ps better, about the period's difference. Timed on
the tile's views, sign-off's own report reads the path at +19.5 ps
(``slack max setup 0.019533 u_tile_3/tout_ready
u_hop_3/bypass$_SDFFE_PN1P_/QN`` in ``timing/func/SS/sta.tsv``). The 38.7
ps between the two is close to 5% of the tile's own part of the path,
which the flat run derates and the view's one setup arc at ``tout_ready``
does not carry: 363 ps of logic from the pin (``u_tile_3/input220`` at
1,215.7 ps to ``skid_data[22]/D`` at 1,578.5 ps, through a NOR2x2 at 138.5
ps of slew and an AND3x1 at 146.0 ps) and about 383 ps of the tile's
capture clock, 37 ps by that sum. It was not traced arc by arc. The
trunk's ECO round is timed on the views and did not aim at it. It stands in
``signoff/pending`` as ``flat-timing-eco``; a round that adds the flat
difference to its margin on paths into a tile's pins has not been run.

A trial second round on the ECO trunk, in a scratch folder and not kept,
repaired setup to a 45 ps margin on the views with held wires (139 cells
added, SLVT 1.36%, +9.4 ps at SS by estimate, the worst path unchanged).
It stopped before its route::

   [ERROR FLW-0985] net net942 beside a changed cell has no route guides

A held net loses its route guides, since the router refuses guides on a
special net, so a second round of held wires cannot route such a net
again. Rounds after a held round need the guides kept and put back with
the wires, which ``flow/lib/held_wires.tcl`` now does (runs/eco-held-wires.rst).

The rules of ``make views`` then wrote the hand-off views of both levels of both
revisions from these layouts and runs.

Pictures
~~~~~~~~

``doc/figures/tile_routed.png`` was scaled again from the rebuilt tile's
flow report image, and ``doc/figures/trunk_routed.png`` drawn from the
rebuilt trunk's final database by the recipe of ``make trunk-picture``
(trunk cells, M6 and M7 wiring and the clock spines over the tiles).

make signoff from an empty build folder
---------------------------------------

``make signoff NUM_CORES=8`` was started on an empty build folder in a
checkout of commit 4b80e60, beside other runs. Its tile step (synthesis,
the flow and both repair rounds) passed in 10,747 s and made the recorded
tile again: the first repair round read setup +12.7 ps at SS and hold
-6.5 ps at FF, and the second +26.0 ps and +10.7 ps, as above. The views,
``scan-sim-tile``, its fault and the floorplan check's fault passed next.
The machine's stop ends the run during the trunk's flow and the tile's
sign-off; ``make signoff-resume`` on the same commit continues it from the
steps that passed. An earlier start of the session lost its tile route to
the out-of-memory killer (signal 9 at 13.7 GB, beside two sign-off runs
and two trial rounds) and was stopped.

``make signoff-resume NUM_CORES=8`` continued the run on the same commit in
the next session. It was started again with ``SIGNOFF_PARALLEL=1``, one
step at a time, so that the ECO revision's rounds and sign-off runs could
run beside it; the restart cost the trunk's global route report and the
first 20 minutes of the tile's sign-off. The trunk's flow went from its
global route through detailed routing, and its first repair round wrote a
report equal to the recorded trunk's line for line but for its run time
(setup +1.1 to +3.6 ps at SS and hold -30.9 to +7.5 ps at FF by the flow,
35,223 to 37,504 cells). The run was stopped during the second repair
round, to leave memory to the ECO trunk's sign-off run, after a routing
check of the ECO tile's run had been ended by the out-of-memory killer
beside it. Steps that passed keep their verdicts; the summary holds no
failed step. It was continued again, still one step at a time, once the
ECO trunk's run had passed its memory-heavy checks, and the machine's stop
ends it; ``make signoff-resume`` continues it once more.

Rebuild for the reset change
----------------------------

The machine was replaced again with an empty build folder. Commit 9a3e0fc
changes the trunk's RTL (runs/reset-ready.rst) and leaves the tile's RTL and
every tile flow script as they were, so the tile was rebuilt first, in a
clone of commit f845135 with ``make NUM_CORES=8 tile-repair`` beside the
benches and CI runs of the change. It repeats the recorded tile to the
digit: the routed base reads setup -73.3 ps (TNS -723.7 ps, 51 endpoints)
at SS and hold -9.0 ps at FF with 136 slew misses, and the first repair
round's edits read setup +27.9 ps and hold +15.0 ps with 60,620 cells and
SLVT 3.45%. Routed, the first round reads setup +12.7 ps at SS and hold
-6.5 ps at FF, and the second round's edits bring 61,101 cells and SLVT
3.50%, the figures of the record above. The tile's sign-off records
therefore stand for it.

The trunk's synthesis on the changed RTL (commit f4fa549, whose placement
guides match the W groups' new ready register) gives 3,472.8 um2 of the
trunk's own cells before placement. The machine's stop ended the tile's second
repair round during its detailed route. The trunk's flow on the rebuilt
tile's views, its repair rounds, the ECO rounds of both levels and the
sign-off runs of both revisions are still to run.

Second rebuild for the reset change
-----------------------------------

The machine was replaced once more with an empty build folder, and the
levels were built again from the checkout at commit fdebf40 at 8 threads.
``make NUM_CORES=8 tile-repair`` ran alone and took 2 hours 45 minutes. It
repeats the recorded tile at every stage read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - Global route
     - -15.6, 11 endpoints
     - +2.6
     - -52.6 ps at 888.9 ps
   * - Routed base
     - -73.3, TNS -723.7
     - -9.0
     - -110.3 ps at 888.9 ps
   * - First repair round
     - +12.7
     - -6.5
     - 1,907 cells added, 241 resized, 697 swapped in Vt, 154 moved;
       60,620 cells, SLVT 3.45%
   * - Second repair round
     - +26.0
     - +10.7
     - 61,101 cells, SLVT 3.50%, no slew miss

The tile's sign-off record therefore stands for this tile.
``signoff run signoff/tile.toml --only parasitics -j 2 --out
build/signoff/tile`` (190 s) then wrote the parasitics that the first ECO
round reads, as in the record, and ``make NUM_CORES=8 tile-eco`` started
beside the trunk. Its first two rounds repeat the record too:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Estimate (ps)
     - Routed (ps)
     - Hold at FF (ps)
   * - ``setup``
     - 119 added, 235 resized, 848 swapped in Vt
     - +36.7
     - -37.5
     - +12.1
   * - ``resize``
     - 55 added, 110 resized, 369 swapped in Vt
     - +30.8
     - -9.2
     - +11.8

The trunk on the RTL of commit 9a3e0fc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make NUM_CORES=8 trunk-repair`` ran on the repaired tile's views, beside
the tile's ECO rounds. Synthesis gives 27,050 standard cells (26,968 on
the RTL before the change), and the trunk reached its routed base 85
minutes after its views were written, 66 of them in detailed route. With
the changed RTL it is a new trunk:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells, SLVT
   * - Global route
     - -8.0, 89 endpoints
     - -28.1, 203 endpoints
     - 35,312, 0.4%
   * - Routed base
     - -14.4, 90 endpoints
     - -13.6, 85 endpoints
     - 35,312, 0.4%
   * - First repair round, edits
     - +22.0
     - +15.0
     - 37,135, 0.41%
   * - First repair round, routed
     - -10.5, 5 endpoints
     - +12.3
     - 37,135, 0.41%, 38 slew misses

The first round added 1,823 cells in 77.7 minutes at 16.3 GB and left no
router marker. As on the earlier RTL, the routed slack falls short of the
estimate and slew misses are left, which are what the second round
(``settle``) and the third (``split``) are there for. The figures are the
flow's own, both corners in one session.

The tile's third ECO round (``wire``) repeats the record as well (125
added, estimate +13.7 ps, routed -13.3 ps, hold +14.0 ps, 61,400 cells),
and so does its fourth (``patch``, held wires): 5 added, 3 resized, 4
swapped in Vt, estimate +5.8 ps, routed -7.3 ps at SS and +11.2 ps at FF,
61,405 cells, SLVT 5.50%, 15.3 minutes. The ECO tile's sign-off record
therefore stands too.

Repair and ECO rounds of the trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine with the build folder kept, ``make NUM_CORES=8
trunk-repair`` ran the second round (``settle``, 64.0 minutes, 14.6 GB) and
the third (``split``, 56.9 minutes, 14.8 GB) on the first round's routed
trunk, each routing the trunk afresh. ``make NUM_CORES=8 trunk-eco`` then
ran the ECO revision's ``setup`` round at 888.9 ps on the ECO tile's views,
with the parasitics of a ``signoff run signoff/trunk.toml --only
parasitics`` on the repaired base and every other wire held (19.7 minutes,
10.0 GB). Setup is at SS and hold at FF, by the flow's extraction after
each route, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Estimate, setup / hold (ps)
     - Routed, setup / hold (ps)
     - Cells, SLVT
   * - ``settle``
     - 189 added, 9 resized, 190 swapped in Vt, 2 moved
     - +28.1 / +15.0
     - +7.4 / +12.1, no slew miss
     - 37,324, 0.92%
   * - ``split``
     - 159 added, 9 resized, 42 swapped in Vt, 8 moved
     - +30.0 / +15.0
     - +14.3 / +13.2, no slew miss
     - 37,483, 1.04%
   * - ECO ``setup`` (888.9 ps, from -30.0 / -4.6)
     - 81 added, 7 resized, 49 swapped in Vt, 7 moved
     - +15.1 / -12.5
     - +8.8 / -10.4, no slew miss
     - 37,564, 1.19%

The ECO round's hold figure is the flow's, which repairs the tile chains'
inputs (``scan_in[0]`` to ``scan_in[4]`` into ``u_tile_0``) with a minimum
input delay of -25 ps; sign-off keeps the minimum of 0 and reads hold at
+13.2 ps. No round left a router marker. Every round's database is
recorded in its report under ``build/trunk/results/asap7/trunk``.

Sign-off of the trunk
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/trunk.toml --record -j 6`` and ``signoff run
signoff/trunk_eco.toml --record -j 6 --out build/signoff/trunk_eco``, from
the checkout at commit 0d8d3be with the build folder above::

   OPEN  ir           0 of 2 items passed, 845 s
           fail drop/VDD: 5.3853 % (at most 2), 37.7 mV at u_tile_1 (166.112, 208.626)
           fail drop/VSS: 5.7363 % (at most 2), 40.2 mV at u_tile_1 (165.92, 208.626)
   SIGNOFF OPEN trunk (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  ir           0 of 2 items passed, 900 s
           fail drop/VDD: 5.5399 % (at most 2), 38.8 mV at u_tile_1 (166.112, 208.626)
           fail drop/VSS: 5.9011 % (at most 2), 41.3 mV at u_tile_1 (165.92, 208.626)
   OPEN  levels       0 of 1 items passed, 0 s
           fail npu_tile: build/signoff/tile_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN trunk_eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 925.9 ps
     - ECO, 888.9 ps
   * - Setup at SS (ps)
     - +5.0 (``scan_in[1]`` into ``u_tile_0``)
     - +10.5
   * - Hold (ps)
     - +13.2
     - +13.2
   * - Power (mW)
     - 537.7
     - 553.1
   * - Cell area (um2), cells
     - 5,096.4, 37,483
     - 5,107.4, 37,564
   * - IR drop by sign-off's solver, VDD / VSS
     - 5.3853% / 5.7363%
     - 5.5399% / 5.9011%

The IR solver reads the same figures to the digit as on the earlier RTL,
since its error lies in how it feeds the tiles' current (``signoff/pending``).
The gate-level simulations (``gatesim``, 22 items) passed on both netlists,
and the trunk's mutants check left the four survivors of
runs/mutant-survivors.rst. The tile's own run (``signoff run
signoff/tile.toml -j 4``) gave ``SIGNOFF PASS`` again, 29 checks passed, and
the ECO tile's ``SIGNOFF OPEN`` on slack alone (-7.3 ps).

The project's own checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-trunk``, ``make scan-sim-trunk-eco``
     - pass; all 16 chains, 2,254.6 s and 2,439.1 s
   * - ``make port-clocks``, ``make port-clocks-eco``
     - pass; ``core_clk`` port registers within 30.8 and 31.6 ps of the
       mean at FF, window 44.4 ps
   * - ``make ir-tiles``, ``make ir-tiles-eco``
     - pass; 0.420% VDD and 0.360% VSS, 0.438% and 0.376%
   * - ``make vt-share-trunk``, ``make vt-share-trunk-eco``
     - pass; 390 of 37,483 cells SLVT (1.04%), 446 of 37,564 (1.19%)
   * - ``make signoff-floorplan``
     - pass; 7 met, channels 12.00 um, 16 chains
   * - ``make eco-count-trunk``, ``make eco-rounds-trunk``
     - pass; 0.22% added, 0.02% moved, no flop added; ``equiv`` and
       ``frozen`` on the round's database
   * - ``make flat-timing-eco``
     - pass; setup +0.3 ps at SS on the tile's lane 6 path, hold +4.3 ps at
       SS (``u_tile_1/u_seq/sts_idle`` into ``u_hop_1/idle_out``) and +9.4
       ps at FF
   * - ``make flat-timing``
     - fails on one endpoint, below

::

   flat_timing trunk func SS: setup WNS 0.8 ps, TNS 0.0 ps
   flat_timing trunk func SS: hold WNS -3.3 ps, TNS -3.3 ps
   flat_timing trunk func SS: worst hold     -3.3 ps  fout_ready -> u_status/u_output/out_valid$_SDFFE_PN0P_/D
   FAIL flat_timing trunk func SS: hold WNS -3.3 ps, TNS -3.3 ps

The trunk's sign-off reads the same path at +58.0 ps at SS and +18.1 ps
at FF (the sign-off run's netlist, parasitics and constraints, read again in
OpenSTA for this path). Required times agree to the digit; the launch
differs, because flat timing takes the port budgets' mean clock arrival over
the tiles' flops too, which lies 61.3 ps before the trunk registers' mean at
SS and 9.2 ps before it at FF. The status word's output registers are
clocked through a chain of 20 BUFx2 delay buffers
(``trunk_clock_regs_8_delay_0`` to ``_19``), and the two offsets suggest
that such chains slow down more at SS than the tiles' tree does; this was
not traced further. The repair rounds time hold at both corners, and on the
feature inputs FF binds.

A third round with 15 ps more hold margin on the feature inputs, as the ECO
round gives them, was run from the second round's trunk. It repaired
``fout_ready``, but the same margin put up to ten hold buffers on each
``fin_data`` path into the parser's input stage, which has only the input
budget's 555.5 ps::

   edited slow: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
   cells: 65081 at the start, 311 added, 0 removed, 9 resized, 42 swapped in Vt, 8 moved; flops added 0
   after slow: setup WNS -23.3 ps, TNS -28.3 ps, hold WNS 17.6 ps, TNS 0.0 ps
   FAIL  slack        29 of 30 items passed, 452 s
           fail setup/func/SS: -0.022296 ns (at least 0), fin_data[45] to u_parser/u_input/skid_data[45]$_DFFE_PP_/D; 3 of 11360 endpoints miss, by 0.02527 ns in all

That sign-off run was stopped after its slack check, and the margin was
taken out of the round again. The recorded third round's databases were
restored from a copy, so the base keeps the layout recorded above, and the
ECO round made on the trial base (+13.0 ps at SS, -12.6 ps at FF by the
flow) was run again on the restored one. It repeated the recorded round
to the digit (81 added, +8.8 ps at SS, 37,564 cells). Both sign-off runs
were then made again on the restored layouts, from the checkout of this
record, and gave the same verdicts and figures (``runs/signoff.csv``
unchanged). ``make views`` rules then wrote the hand-off views of both
levels of both revisions from these layouts and runs (GDS, LEF, Liberty at
three corners, netlist, SPEF, SDC of both modes). A margin on the
``fout_*`` inputs alone was not tried. The flat miss stands in
``signoff/pending`` with its figure.

``doc/figures/trunk_routed.png`` was drawn again by ``make trunk-picture``
from the repaired base of the changed RTL.

Rebuild with the flat-timing step in the third trunk round
----------------------------------------------------------

The machine was replaced once more with an empty build folder. The trunk's
third base round (``split``) now gives each load of a ``core_clk`` input
(``fin_*``, ``fout_ready``, ``scan_in``) that is short of 76 ps of hold at
SS one more hold buffer a pass, while its setup keeps 45 ps
(``port_hold_slow`` in ``flow/trunk/eco.tcl``, commit 105bb46). The 76 ps
are the 61.3 ps by which flat timing's reference lies earlier at SS, plus
the level's 15 ps. FF keeps the level's margin, because there the offset
is only 9.2 ps.

From the checkout at commit 105bb46, ``make NUM_CORES=8 trunk-tile-views``
rebuilt the tile and its views in 3 hours 5 minutes. It repeats the record
at every stage read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - Global route
     - -15.6, 11 endpoints
     - +2.6
     - 58,713 cells
   * - Routed base
     - -73.3, TNS -723.7
     - -9.0
     - 136 slew misses
   * - First repair round
     - +12.7
     - -6.5
     - 1,907 cells added, 241 resized, 697 swapped in Vt, 154 moved
   * - Second repair round
     - +26.0
     - +10.7
     - 61,101 cells, SLVT 3.50%, no slew miss

On that routed base, an edits-only round in a scratch folder ran the new
step alone on the tile's inputs (``tin_*``, ``cfg_*``, ``scan_in``). It put
39 buffers and left no load short of the margin, so the step runs as
written. That round is not part of any layout.

``signoff run signoff/tile.toml --only parasitics -j 2`` (231 s) wrote the
parasitics that the tile's first ECO round reads, and ``make NUM_CORES=8
tile-eco`` started beside the trunk. Its first two rounds repeat the record
(``setup``: 119 added, -37.5 ps at SS and +12.1 ps at FF routed;
``resize``: 55 added, -9.2 ps and +11.8 ps).

``make NUM_CORES=8 trunk-repair`` started on the tile's views. The trunk
repeats the record through its routed base:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - Global route
     - -8.0, 89 endpoints
     - -28.1, 203 endpoints
     - 35,312
   * - Routed base
     - -14.4, 90 endpoints
     - -13.6, 85 endpoints
     - 35,312

At SS the routed base clocks the trunk's registers at 818.5 ps on average
and the ``fout_*`` and ``fin_ready`` registers at 853.0 to 876.3 ps, while
the tiles' clock pins lie at 422.8 to 456.9 ps.

The machine's stop ended the trunk's first repair round and the tile's
third ECO round (``wire``). The trunk's three repair rounds with the new
step, its ECO round, both trunk sign-off runs, ``make flat-timing``, the
other layout checks and the hand-off views have not run on this flow. The
trunk figures elsewhere in this record are those of the layouts made with
the flow of commit f4fa549, whose flat timing misses hold by 3.3 ps at SS.

A later rebuild, again from an empty build folder, from the checkout at
commit a0d5ed2 (``make NUM_CORES=8 trunk-tile-views``), ran on a machine
whose stages took longer than before: 34 minutes in global route and 80
in detailed route, 2 hours 45 minutes to the routed base, and 93 minutes
for the first repair round. It repeats the record at every stage read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - Global route
     - -15.6, TNS -77.7
     - +2.6
     - 
   * - Routed base
     - -73.3, TNS -723.7
     - -9.0
     - 
   * - First repair round
     - +12.7
     - -6.5
     - 60,620 cells, SLVT 3.45%, 7 slew misses
   * - Second repair round
     - +26.0
     - +10.7
     - 61,101 cells, SLVT 3.50%, no slew miss

The stop came while the repaired tile's final report and views were being
written, so the trunk's flow did not start. Its three repair rounds with the step of
commit 105bb46, its ECO round, both trunk sign-off runs, ``make
flat-timing`` and the hand-off views have still not run on this flow.
