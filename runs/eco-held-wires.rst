ECO rounds with held wires
==========================

Every earlier ECO round routed its level afresh, and on the rebuilt tile
each one read 23 to 40 ps below its own estimate at SS (runs/rebuild.rst).
These runs test whether a round that routes only the nets that it changes
keeps its estimate. They start from the third ECO round's routed tile
(``eco_wire``, -13.3 ps at 888.9 ps by the flow's extraction), on this
machine at 6 threads, with the scripts of commits 7ebcfd2 and 7e814ec.

Held wires
----------

The detailed router reroutes every net with ordinary wires and keeps
special wiring as it stands. A round listed in ``eco_hold_wires``
(``flow/lib/held_wires.tcl``) therefore turns each unchanged routed net
into a special net for the route, with every segment, via and patch of
its wire copied as a special box. The net's own wire is detached from the
net, and after the route the special boxes go and the wire goes back. Each
held wire's opcodes and data are hashed before and compared after; the
round stops (FLW-0984) if any differs.

Two faults showed in a probe on ``eco_wire`` with three buffers resized
(62,223 nets held, 6 routed, 35 s of detailed routing):

- The router's write-back destroys the wire of a special net. The
  comparison reported ``held wires lost: 62217``, so the check is seen to
  fail on this input. Detaching the wire for the route mended it.
- The write-back of access points crashed (SIGSEGV in
  ``odb::dbITerm::setAccessPoint``) because the resized cells had no pin
  access and the others kept theirs. The round now clears every cell's pin
  access before the route, and the router computes it again.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Estimate (ps)
     - Routed (ps)
     - Nets routed
     - Route markers
     - Run time
   * - sizing, held wires
     - ``vt_swap,sizeup`` 25 ps above, hold 15 ps: 19 added, 10 resized,
       6 moved
     - +18.3
     - -19.7
     - 71
     - 6
     - 19.0 min, 15.0 GB
   * - flop and pin swaps, held wires
     - 4 capture flops to SLVT, ``vt_swap`` (pin swaps), hold: 22 added
     - +11.8
     - -11.3
     - 70
     - 6
     - 16.6 min, 12.8 GB

The held wires came back unchanged in both (``0 of them changed``), and
the route took about a minute. The slack did not follow the estimate.
On the worst path (``u_conv1/pass4`` into ``g_lane[6].u_lane/acc[22]``,
23 cells, launched at 457.2 ps of clock against a capture at 373.9 ps),
the sizing round upsized the buffer ahead of a 17 fF net from BUFx6f to
BUFx12f, and the far load, an OR3x1, then took 91.8 ps against 83.9 ps
before. Estimated from placement, the same path reads +26.7 ps, and the
routed extraction -19.7 ps. The estimate of a changed net comes from its
global route, and it lies 20 to 40 ps short on this path whether the rest
of the tile is held or not.

The route left markers where new cells met held wires::

   violation type: Short
     srcs: net:clknet_4_15__leaf_u_conv1\/u_bias0\/write_clk net:net28130
     bbox = (16.3030, 191.1060) - (16.4030, 191.1240) on Layer M2
   violation type: Metal Spacing
     srcs: net:u_conv2/_2408_ net:u_conv2/net28142

A held wire cannot move out of the way of a new pin, so a round now also
routes again every held net with a shape on M1 to M3 within 0.5 um of a
cell that it added, resized or moved (commit 7e814ec). With the second
round's edits that routed 726 nets (656 of them beside the new cells) in
19.2 minutes at 4 threads and left no marker, at -13.2 ps.

Three more faults showed on the way:

- The incremental global route drops the wires of every net on a cell
  that an edit touches, a Vt swap too. A swapped capture flop's clock net
  lost its wire with the rest, so the round that only swapped flops
  stopped at FLW-0971 (nets left unrouted). A round that holds wires now
  keeps a copy of each wire and puts it back on a net whose pins stayed
  where they were (17 nets in the ``patch`` round).
- The first run of the ``patch`` round's database failed sign-off's
  ``lvs`` on ``gds/wires``, 14 wires of the database missing from the GDS
  on M2: the round had extracted its start database, extraction rewrites
  the wires that it reads, and the DEF written from them lost wire ends
  (``( 74670 * ) ( 74673 * 0 )`` where the database has the segment to
  74.679 um). A round that holds wires now reads the extraction that the
  flow wrote with its start database (``eco_wire.spef``) instead.
- Both earlier rounds of held wires carried the same rewritten wires, and
  neither had a sign-off run.

A Vt swap of a capture flop keeps every pin and wire, so its estimate is
exact: in a timing session on ``eco_wire``, the four capture flops below
+10 ps went from LVT to SLVT and the worst slack from -13.3 to -9.2 ps
(hold at FF 14.0 to 11.2 ps). The tile's fourth round (``patch``, commit
381b796) makes only that edit, routes nothing and reads -9.2 ps at SS and
+11.2 ps at FF, as estimated. That is the ECO tile on the rebuilt base.

.. list-table::
   :header-rows: 1

   * - Endpoint at 888.9 ps, SS
     - After ``wire`` (ps)
     - After ``patch`` (ps)
   * - ``u_conv1/g_lane[6].u_lane/acc[22]``
     - -13.3
     - -9.2
   * - ``u_conv1/g_lane[6].u_lane/acc[21]``
     - -7.8
     - -5.0
   * - ``u_conv1/g_lane[6].u_lane/acc[23]``
     - -4.2
     - -1.4

Every cell on these paths is SLVT already, the launching flop
(``pass4``, SDFHx4) is clocked 83 ps after the capturing ones by a tree
that the ECO freezes, and every edit that changes a net was estimated 20
to 40 ps short of its routed result, whether the rest of the tile was
routed afresh or held. The tile's ECO revision therefore stands in
``signoff/pending`` at -9.2 ps (``tile_eco:slack``).

Sign-off of the ECO tile
------------------------

``signoff run signoff/tile_eco.toml -j 4 --record`` on the tile after the
``patch`` round (checkout at commit 381b796)::

   SIGNOFF OPEN tile_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Setup reads -9.188 ps at SS on ``u_conv1/pass4`` into
``g_lane[6].u_lane/acc[22]`` (3 of 14,363 endpoints, 15.6 ps in all), as
the flow estimated; hold +11.2 ps at FF, ``frozen`` and ``equiv`` against
the base, DRC, LVS, IR, clocks and power (66.9 mW at 888.9 ps) pass.
``make eco-rounds-tile`` ran ``equiv`` and ``frozen`` on each of the four
rounds' own databases, each with its own ``--out``: all pass.
``make eco-count-tile``: 0.49% of cells added, 0.34% moved, no flop added;
``make vt-share-tile`` on the ECO netlist: 5.49% SLVT.

Where the estimates went
------------------------

The held-wire sizing round was read again net by net, in timing sessions at
SS on its start (``eco_wire``, -13.35 ps), its result (-19.72 ps) and the
pin-swap round's result (-11.29 ps), each with its own extraction. Each
reproduces its round's report. The round resized 10 cells (6 moved by up to
0.8 um), added 19 hold buffers, swapped the inputs of 10 cells and routed 51
nets again; no held net was released. All five worst paths of the result
share one changed net, ``g_lane[6].u_lane/_0665_``, behind the buffer that
went from BUFx6f to BUFx12f:

.. list-table::
   :header-rows: 1

   * - ``_0665_``
     - Start
     - Sizing round
   * - Wire
     - 89.0 um, 80.2 um of it on M5
     - 98.0 um, 71.5 um of it on M3
   * - Vias
     - 20
     - 111
   * - R, C from the extraction
     - 2,017 ohm, 21.1 fF
     - 4,671 ohm, 14.3 fF
   * - Wire delay to the OR3x1 (slew there)
     - 28.8 ps (91.4 ps)
     - 36.1 ps (108.9 ps)

The round's incremental global route had put the net on M3, and the
detailed router followed it. With the start's M5 wire put back, the same
path reads -6.85 ps, so the layer cost 12.9 ps; the BUFx12f's input cost
the stage ahead of it another 3.4 ps.

That explains the routed result, not the estimate of +18.3 ps. The round's
repair log shows where that came from: sizing took the worst slack from
-13.3 to -9.0 ps, and the last pass of ``repair_timing`` then swapped the
inputs of 10 cells (``RSZ-0043``), after which it read +8.2 and +18.3 ps::

      27* |  0 | 13 | 0 | 0 |  0 | +0.0% |  -8.972 | ...
      30+ |  0 | 13 | 0 | 0 |  2 | +0.0% |   8.218 | ...
      37+ |  0 | 15 | 0 | 0 |  7 | +0.0% |  18.262 | ...

In the result's session, the start's wire on ``_0665_`` with its load node
left on the OR3x1's old input reads +11.9 ps, in the range of the estimate;
no estimate with a wire on the swapped input (placement -3.9 ps, the old
M5 wire -6.9 ps) comes near it. A swapped input therefore most likely kept
no wire in the round's parasitics, so its stage was estimated without wire
delay. This was not read inside the round's own session. The rounds that
route afresh made pin swaps too, which fits their losing 23 to 40 ps each
against their estimates; passing ``-skip_pin_swap`` to ``repair_timing``
in the ECO rounds would remove that part of the error, and the ECO chain
has not been run again with it.

Two rounds of held wires from the repaired base at 888.9 ps, with honest
estimates, were started in a scratch folder on this machine at 4 threads:

.. list-table::
   :header-rows: 1

   * - Edits
     - Before (ps)
     - Estimate (ps)
     - Worst endpoint after the edits
   * - Vt swaps only (245 cells), 6 capture flops to SLVT, 69 hold buffers
     - -11.0
     - -7.7
     - ``u_skip_add/g_unit[3].u_requant/value_q[2x]``
   * - Vt swaps and sizing without pin swaps (320 and 84 cells), the same
       flops, 86 hold buffers
     - -11.0
     - -7.9
     - ``u_skip_add/g_unit[3].u_requant/value_q[23]``

Neither reaches zero by estimate, so both were stopped during their routes
(the first at 18.8 GB beside two sign-off runs). Edits that change no net, or
sizing estimated honestly, leave the repaired base 8 ps short at 888.9 ps;
the earlier chain reached -9.2 ps with buffering on long nets. The tile's
ECO revision stays in ``signoff/pending`` with that figure.

Long wires split on the failing paths
-------------------------------------

The three endpoints left after the flop swaps are lane 6 of conv1. Its
accumulator keeps the low bits near y = 100 um and the high bits near
y = 185 um, so the carry crosses 87.5 um of wire (net ``_0665_``, the net
that the sizing round above moved to M3) behind one BUFx6f, and the
``pass4`` broadcast to the lanes runs 71.5 um on ``_1702_``. Sizing cannot
shorten either wire. The fourth round now also puts a repeater halfway
along each net of a failing path whose loads lie farther than a set length
from the driver (``split_long_wires`` in ``flow/tile/eco.tcl``), then sizes
with ``-skip_pin_swap``. Edits alone, without routing, from the fourth
round's old result (-9.2 ps):

.. list-table::
   :header-rows: 1

   * - Edits
     - Estimate at SS (ps)
   * - sizing and Vt swaps without pin swaps, 15 ps margin
     - -4.8
   * - repeaters beyond 40 um (9 nets), then the same sizing
     - -0.0
   * - repeaters beyond 50 um (8 nets)
     - -0.0
   * - repeaters beyond 60 um (5 nets), BUFx4f or BUFx6f
     - +5.8
   * - repeaters beyond 60 um, BUFx8
     - +5.2
   * - sizing with ``repair_timing``'s own buffering
     - stopped at RSZ-0074

Repeaters on the shorter nets cost more than the wire they cut. The round
with repeaters beyond 60 um, run from the third round's result with the
flop swaps in the same round, read +5.8 ps after its edits and -7.3 ps
routed (2 endpoints, 11.4 min, 17.3 GB, 350 nets beside changed cells
routed again, every held wire unchanged). Every stage that moved lies on
the new nets, whose global routes the estimate read:

.. list-table::
   :header-rows: 1

   * - Stage on ``pass4`` to ``g_lane[6].u_lane/acc[22]``
     - Estimate (ps)
     - Routed (ps)
   * - wire to ``eco_split_128126``
     - 8.7
     - 11.0
   * - ``eco_split_128126`` (load 8.6 and 11.3 fF)
     - 20.0
     - 20.6
   * - wire to ``tree_buffer_174``
     - 4.5
     - 7.5
   * - ``tree_buffer_174``
     - 22.8
     - 24.2
   * - wire to ``eco_split_228127``
     - 5.7
     - 9.7
   * - ``eco_split_228127``
     - 21.0
     - 23.2
   * - wire to ``_1346_`` and the OR3x1
     - 49.9
     - 52.4
   * - arrival at the D pin
     - 1204.9
     - 1220.3

A held round had also left every held net without route guides (the router
refuses them on a special net), which stopped the next held round at
FLW-0985. ``hold_net`` now keeps each held net's guides and ``release_net``
puts them back; the rerun of the round wrote the same result, -7.3 ps, and
its database has guides on all 62,228 routed nets. That allowed rounds on
the routed result with its own extraction, edits alone:

.. list-table::
   :header-rows: 1

   * - Edits from the routed round (-7.3 ps)
     - Estimate at SS (ps)
   * - sizing and Vt swaps without pin swaps, 20 ps margin (13 cells)
     - -7.3
   * - the same with the layer RC raised 30% in R and 25% in C
     - -7.3
   * - the same with repeaters beyond 60 um (2 nets)
     - -7.3
   * - unbuffering, sizing and gate cloning
     - stopped at RSZ-0074

Sizing finds no move that helps the worst path, and the buffering moves of
``repair_timing`` cannot run on the routed tile. The
tile's ECO revision therefore ends 7.3 ps short at 888.9 ps, on a path
launched 83 ps late by the frozen clock tree (``pass4`` on the register tree
at 457 ps, the accumulators behind conv1's MAC clock gate at 374 ps), and
stays in ``signoff/pending`` with that figure.

Trunk round on the new tile
---------------------------

The trunk's ``setup`` round ran again on the repaired base with the views
of this tile (checkout at commit 3cad68d, 8 threads, 19.1 minutes, 12.0 GB).
Flat timing of the earlier ECO revision had read hold at FF 13.7 ps worse
than the trunk's sign-off on ``fout_ready`` into the output skid buffer
(-0.3 against +13.4 ps), because it takes the port budgets' mean clock
arrival over the tiles' flops too. The round now repairs hold on the feature
inputs (``fin_*`` and ``fout_*``) with 10 ps more margin and sets their
minimum input delay back to 0 afterwards (``feature_port_hold_margin`` in
``flow/trunk/eco.tcl``)::

   before slow: setup WNS -15.4 ps, TNS -71.2 ps, hold WNS -6.9 ps, TNS -6.9 ps
   edited slow: setup WNS 11.8 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   cells: 65876 at the start, 213 added, 0 removed, 10 resized, 32 swapped in Vt, 7 moved; flops added 0
   wires held through the route on 36356 nets, 0 of them changed; 2814 nets beside changed cells routed again
   after slow: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 15.3 ps, TNS 0.0 ps
   after fast: setup WNS 168.3 ps, TNS 0.0 ps, hold WNS -6.2 ps, TNS -16.5 ps

The margin put 304 endpoints under repair and 128 hold buffers ahead of
single loads, so the round routed 3,669 nets instead of about 800 and read
6.6 ps below its estimate. The fast corner's hold figure again includes the
flow's 25 ps of extra margin on the tiles' scan inputs. ``make
eco-count-trunk`` gives 0.56% of cells added and 0.02% moved, no flop added.

A first ``signoff run signoff/trunk_eco.toml --record`` on this layout ran
while the ECO tile's own run was being repeated into its folder. It read
each tile's power as 0.0 W (``u_tile_0`` to ``u_tile_7`` in
``ir/VDD.tcl``), and its IR check passed at 0.57% on a grid that carried
only the trunk's own 18 mW. The command did not flag the missing figures.
That run was stopped before its end, and the trunk's run was started again
after the tile's had finished.

Sign-off and own checks of the ECO revision
-------------------------------------------

``signoff run signoff/tile_eco.toml -j 4 --record`` (checkout at commit
3cad68d)::

   SIGNOFF OPEN tile_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Setup reads -7.33 ps at SS on ``u_conv1/pass4`` into
``u_conv1/g_lane[6].u_lane/acc[22]`` (2 of 14,363 endpoints, 10.5 ps in
all), hold +11.2 ps at FF, 66.87 mW, 0.50% of cells added and 0.34% moved.
An earlier run of the same command on the same layout ended FAIL on its
``routing`` check, whose router session the out-of-memory killer ended
(``openroad exited with -9``) beside the trunk's flow and the trunk's
sign-off; it was run again.

``signoff run signoff/trunk_eco.toml -j 5 --record`` (checkout at commit
4c33f85, 97 minutes)::

   SIGNOFF OPEN trunk_eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

Setup +5.9 ps at SS, hold +11.3 ps at FF, 553.0 mW with each tile at its
run's 66.87 mW, 0.56% of cells added and 0.02% moved. The IR check reads
5.5399% VDD and 5.9011% VSS at ``u_tile_1`` (the ``trunk_eco:ir`` tool
row), and ``levels`` holds the ECO tile's open verdict.

The project's checks on these two runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-eco``
     - PASS: trunk func setup +0.2 ps at SS (``u_tile_2``'s lane 6
       accumulator), hold +0.8 ps at SS and +3.0 ps at FF; shift passes
   * - ``make port-clocks-eco``
     - PASS: ``core_clk`` port registers within 31.9 ps of the mean at FF,
       window 44.4 ps
   * - ``make ir-tiles-eco``
     - PASS: 0.576% VDD, 0.573% VSS against 2.0%
   * - ``make vt-share-tile-eco``, ``make vt-share-trunk-eco``
     - PASS: 5.50% and 0.62% SLVT
   * - ``make eco-count-tile``, ``make eco-count-trunk``
     - PASS: 0.50% and 0.56% added, 0.34% and 0.02% moved, no flop added
   * - ``make scan-sim-tile-eco``, ``make scan-sim-trunk-eco``
     - PASS: every chain of both levels (46 s and 3,388 s)
   * - ``make eco-rounds-tile``, ``make eco-rounds-trunk``
     - PASS: ``equiv`` and ``frozen`` on each of the five rounds' databases

Flat timing reads the tile's lane 6 path 7.5 ps better than the tile's own
run, as it read the earlier -9.2 ps at -1.6 ps; this was not traced arc by
arc. The hold on ``fout_ready`` into the output skid buffer, which flat
timing had failed by 0.3 ps, no longer leads the list: the worst hold in
flat timing at FF is +3.0 ps on ``u_hop_4``'s slice. The ``flat-timing-eco``
row is therefore gone from ``signoff/pending``.
