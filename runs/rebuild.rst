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
figures are the flow's own, both corners in one session. The third round
(``split``) had started and not finished when this record was written, and
no sign-off run has read the rebuilt trunk.
