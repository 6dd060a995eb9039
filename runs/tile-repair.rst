Tile: the repair round as the base revision's last stage
========================================================

The recorded tile (runs/tile-control-trees.rst) was open on setup at SS
(-73.3 ps, 51 endpoints, ``u_conv2/last3`` into the skip add's byte
selects), hold at FF (-9.0 ps, 65 scan inputs), slew (136 pins on long
single wires into the skip add), port-register skew (62.9 ps at SS against
46.3 ps) and clock slew at TT (60.5 ps on two pins against 60 ps). The
base revision now ends with one repair round on the routed tile
(``make tile-repair``, ``flow/lib/eco_round.tcl`` with the ``repair``
round of ``flow/tile/eco.tcl``), and sign-off, the trunk's tile views and
the own checks read its database.

Besides slew, setup and hold repair, the round corrects the tree where the
clocks check reads it, with the tree builder's result left as it is
elsewhere:

- Every register behind a port (592, the same count as sign-off's) is read
  at SS against the mean arrival of all registers. A register more than 42
  ps ahead (the 40 ps window with the 5% late derate that the round's
  arrivals carry) gets a BUFx2 ahead of its clock pin; one more than 42 ps
  behind takes its clock from the input of its leaf buffer, one stage
  earlier, where that driver is a buffer and not a clock gate.
- Each register clock pin with more than 57 ps of slew at SS gets a BUFx4
  beside it. The worst pins hung on a BUFx16f leaf net of 10 loads whose
  wire alone gave 63.7 ps at SS.

The round reads the sign-off run's SPEF where that run read the same
database, which it did here::

   [INFO FLW-0978] 2 of 592 port registers ahead of the mean of 413.1 ps by over 42.0 ps delayed
   [INFO FLW-0979] port register u_conv2/part0_q\[30\]$_DFF_P_ moved from clknet_2_1__leaf_u_conv2\/part_clk\[0\] to clknet_0_u_conv2\/part_clk\[0\]
   [INFO FLW-0976] 3 clock pins over 57 ps of slew buffered

Two attempts at routing the round failed before the third finished. With the
wires of the changed nets and of their row neighbours removed, the router
stopped at the end of its third iteration, twice, on scan inputs of
unchanged flops beside the round's two hold buffers::

   [ERROR DRT-1231] Pin u_conv2/u_bias1/q\[38\]$_SDFF_PN0_/SI does not have access point
   [ERROR DRT-1231] Pin u_skip_add/g_out\[0\].group_q\[8\]$_DFF_P_/SI does not have access point

One site of padding around the moved cells cleared the first pin but not
the second. Since the router's first iteration took as long with the wires
kept as without them (about 10 minutes, 9,290 violations after it against
about 14,500 from nothing), the round now removes every signal wire and
routes the tile afresh on the
incremental global route's guides, and that route finished with 0
violations in 39.5 minutes at 8 threads and 23.2 GB.

The first finished round used a 5 ps setup margin and a 10 ps hold margin.
Figures are the round's own reports (sign-off's parasitics before, the
estimate after the edits, the flow's extraction after routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Edits, estimate
     - Routed
   * - Setup WNS at SS (ps)
     - -73.3
     - +5.0
     - -41.8
   * - Setup TNS at SS (ps), endpoints
     - -723.7, 51
     - 0, 0
     - -113.5, 10
   * - Hold WNS at FF (ps), endpoints
     - -9.0, 65
     - +10.0, 0
     - -15.9, 3
   * - Slew misses
     - 136
     - 0
     - 3
   * - Cells, SLVT
     - 58,713, 2.37%
     - 59,361, 2.55%
     - 59,361, 2.55%

The round added 648 cells, among them 240 slew buffers, 3 clock buffers
for the slew limit, 2 for the early port registers and 2 hold buffers, and
it resized 44, swapped 97 in Vt and moved 27.
After routing, the two worst endpoints are again ``u_conv2/last3`` into
``u_skip_add/g_unit[1]`` and ``[2]`` ``mult_byte_q[6]`` (-41.8 and -38.7
ps), where an OR3x1 drives 21 fF from conv2 into the skip add with 237 ps
of slew, and the rest lie within 15 ps. Routing the whole tile again moved
slack by up to 47 ps against the round's estimate on these paths, and by 26
ps on hold.

The round was run again from the recorded tile with a 50 ps setup margin
and a 15 ps hold margin (hold repair keeping 30 ps of setup slack, and a
sizing pass after it at 30 ps); a 25 ps hold margin had first put about
5,800 hold buffers into the tile at the edits and was stopped before
routing. It added 1,907 cells, resized 241, swapped 697 in Vt and moved 154,
and routed with 0 violations in 39.1 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Edits, estimate
     - Routed, flow
     - Sign-off
   * - Setup WNS at SS (ps)
     - -73.3
     - +27.9
     - +9.0
     - passes
   * - Hold WNS at FF (ps), endpoints
     - -9.0, 65
     - +15.0, 0
     - -6.7, 2
     - -6.7, 2 of 14,363
   * - Slew misses at SS
     - 136
     - 0
     - 11
     - 11, up to 0.357 ns
   * - Port-register skew, clock slew
     - 62.9 ps, 60.5 ps at TT
     - 
     - 
     - both pass
   * - Cells, SLVT
     - 58,713, 2.37%
     - 60,620, 3.45%
     - 60,620, 3.45%
     - 

The sign-off run on this database (from a clone of commit 7f6b6dd, ended
after 852 s once its verdict was settled, with DRC, mutants, gate-level
simulation and IR drop not reached) read::

   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.006698 ns (at least 0), u_conv1/g_lane[3].g_hold[0].hold_word[13]$_DFF_P_/QN
              to u_conv1/g_lane[5].g_hold[1].hold_word[13]$_DFF_P_/SI; 2 of 14363 endpoints miss
   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 11 pins over; worst u_skip_add/g_unit[1].u_requant/shift_q[0]$_DFF_P_/D 0.3569 ns
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row tile:clocks: remove the row

Setup at SS and the clocks check pass; the clocks check fails only because
its pending row still stood. The two hold misses are scan inputs of the
hold word whose clock pin took a slew buffer, so its clock now arrives
later than its scan neighbour's.

Second round
------------

The base revision now ends with a second round (``settle`` in
``flow/tile/eco.tcl``) on the first round's routed tile, with the flow's
extraction of it: slew repair with a 20 ps margin, sizing at 30 ps, and
hold at 15 ps. It added 436 cells, among them 237 slew buffers and 6 hold
buffers, resized 23, swapped 12 in Vt and moved 17, and routed the tile
afresh with 0 violations in 44.0 minutes at 23.5 GB:

.. list-table::
   :header-rows: 1

   * - Figure
     - First round, routed
     - Edits, estimate
     - Routed
   * - Setup WNS at SS (ps)
     - +9.0
     - +14.0
     - +13.0
   * - Hold WNS at FF (ps), endpoints
     - -6.7, 2
     - +15.0, 0
     - +9.1, 0
   * - Slew misses at SS
     - 11
     - 0
     - 0
   * - Setup at SS at 888.9 ps (ps)
     - 
     - 
     - -24.0, 5 endpoints
   * - Cells, SLVT
     - 60,620, 3.45%
     - 61,056, 3.48%
     - 61,056, 3.48%

The SRAM branch leads the registers by 26.1 to 70.8 ps at FF (54.3 on
average) and by 53.8 to 105.3 ps at SS, and the worst SRAM paths keep 195.1
ps of setup into the macros and 10.8 ps of hold at their inputs. At 888.9
ps the worst paths are conv2's accumulators into the skip add's value
registers, which the ECO revision's sizing and Vt swaps can reach.

Sign-off
--------

``signoff run --record`` on the tile after both rounds, from a clone of
commit 7f6b6dd with the tile's pending rows removed and its build folder
linked to the run's, gave::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable only because the clone stood outside the
project's usual folder; the limits in the clone are the committed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded tile before
     - After both rounds
   * - Setup WNS at SS (ps)
     - -73.3 (51 endpoints)
     - +13.0
   * - Hold WNS at FF, SS, TT (ps)
     - -9.0, +1.1, -1.0
     - +9.1, +21.6, +16.0
   * - Port-register skew at SS (ps)
     - 62.9
     - 33.4
   * - Clock slew (ps)
     - 60.5 at TT on 2 pins
     - 46.8
   * - Slew misses
     - 136
     - 0
   * - IR drop
     - 0.72%
     - 0.73%
   * - Power (mW)
     - 64.8
     - 65.0
   * - Placed cells
     - 58,713
     - 61,056

DRC, LVS, equivalence, gate-level simulation, mutants, coverage and the
goals pass. ``runs/signoff.csv`` holds this run's figures. The trunk in
runs/trunk-repair.rst was built and signed off on the views of the tile
after its first round, so it does not yet contain this tile.
