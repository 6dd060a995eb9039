Derates in the tile's timing views
==================================

Flat timing of the ECO revision read -19.2 ps at SS on ``u_hop_3/bypass``
into ``u_tile_3/u_out/skid_data[22]`` through ``tout_ready``, where the
trunk's sign-off on the tile's views read the same path at +19.5 ps
(runs/rebuild.rst). The tile's Liberty views are written by
``write_timing_model`` from the tile's own constraints, which carry the
specification's 5% derate.

Cause
-----

In a timing session of the ECO tile at SS (888.9 ps), the model was written
twice, once with the constraints' derates and once after setting every
derate to 1. The two files are identical, value for value, so
``write_timing_model`` leaves the derates out. The setup constraint of
``tout_ready`` (falling) is 72.99 ps in both, which is the tile's own data
path less its capture clock plus the flop's setup time, none of them
derated::

   without derates: data 373.2 ps, capture clock 318.2 ps, setup 17.9 ps  ->  72.99 ps
   with derates:    data 392.0 ps, capture clock 302.3 ps, setup 17.9 ps  -> 107.56 ps

The trunk derates the view's delay arcs as cells of its own, which is right
for a clock-to-output arc whose clock and data move the same way. A setup or
hold constraint is a difference between the tile's data path and its clock
path, and the trunk cannot derate the two apart, so every input of the tile
was timed about 5% of its data and clock length too well. On ``tout_ready``
that is 34.6 ps of the 38.7 ps between flat and view-based timing.

Fix
---

``flow/lib/abstract_ocv.tcl`` runs after ``block_abstract.tcl`` in a session
of the same settings and corner. It sets the input delays of the view's
constrained pins to zero, finds the worst slack from each pin and input edge
with the constraints' derates and again with every derate set to 1, and
moves the view's constraint by the difference. A pin with no constrained path
from it, a constraint table that is not scalar, or a derate that relaxes a
constraint stops the session. On the tile it moves 752 constraints (188 pins,
setup and hold, rise and fall):

.. list-table::
   :header-rows: 1

   * - View
     - Largest move (ps)
   * - repaired tile, slow
     - 34.96 (``rst_n`` setup, falling)
   * - repaired tile, fast
     - 21.53 (``scan_en`` setup, rising)
   * - ECO tile, slow
     - 34.57 (``tout_ready`` setup, falling)
   * - ECO tile, fast
     - 21.45 (``scan_en`` setup, rising)

Such views are read by the trunk's ECO rounds and by both trunk sign-off runs
(``build/trunk/tile_eco`` and ``build/trunk/tile_signoff``), and the hand-off
views are written the same way. The base trunk's flow keeps the views that it
was built with, so that make rebuilds the frozen base unchanged.

Effect
------

A timing session with sign-off's settings on each trunk's flow extraction,
on the plain views and on views with derates:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Plain views (ps)
     - Views with derates (ps)
     - Flat timing (ps)
   * - base, setup at SS
     - +20.95
     - +6.23 (``u_tile_0/scan_in[1]``)
     - +15.5
   * - base, hold at FF
     - +11.32
     - +11.32
     - +4.2
   * - ECO, setup at SS (888.9 ps)
     - +10.70
     - -15.04 (``u_tile_3/tout_ready``)
     - -19.2

The plain views reproduce sign-off's recorded figures. With derates, the
ECO trunk misses on the bypass paths into ``tout_ready`` of tiles 3, 1 and 5
(-15.0, -11.1 and -9.9 ps), as flat timing does. The base's worst setup path
is now a scan input of ``u_tile_0`` in mode ``func``, through the view's
arcs from ``scan_in``. Whether flat timing times the same path in that mode
was not read.

Sign-off of the base trunk
--------------------------

``signoff run signoff/trunk.toml -j 4 --record`` on the same base trunk,
now reading ``build/trunk/tile_signoff`` (checkout at commit 60cf80e, about
110 minutes beside other runs)::

   SIGNOFF OPEN trunk (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup reads +6.233 ps at SS (``u_tile_0/scan_in[1]``), hold +11.32 ps at
FF, 537.64 mW; ``levels``, DRC, LVS, ``mutants``, routing, clocks and
electrical pass. The IR check, run again with signoff 1.6d, reads 5.3853%
VDD and 5.7363% VSS at ``u_tile_1``, the figures of every earlier run to
the digit, so ``trunk:ir`` stays a 'tool:' row.

ECO round of the trunk on the views with derates
------------------------------------------------

The trunk's ``setup`` round (held wires, margins as before) ran again on
the repaired base with the ECO tile's views with derates (checkout at
commit 60cf80e, 8 threads, about 20 minutes)::

   before slow: setup WNS -15.3 ps, TNS -73.6 ps, hold WNS -6.6 ps, TNS -6.6 ps
   edited slow: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   cells: 65876 at the start, 21 added, 0 removed, 9 resized, 31 swapped in Vt, 7 moved; flops added 0
   wires held through the route on 38621 nets, 0 of them changed; 745 nets beside changed cells routed again
   after slow: setup WNS 11.4 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   after fast: setup WNS 168.3 ps, TNS 0.0 ps, hold WNS -7.2 ps, TNS -20.2 ps

The fast corner's hold figure includes the flow's 25 ps of extra margin on
the tiles' scan inputs (``TRUNK_TILE_SCAN_HOLD_MARGIN``), which hold repair
could not take up (``RSZ-0064``); sign-off reads min 0 there. The round
upsized the three hop bypass flops that drive ``tout_ready`` (``u_hop_1``,
``u_hop_3`` and ``u_hop_5``, SDFHx1 to SDFHx2) among its edits.

``signoff run signoff/trunk_eco.toml -j 4 --record`` (checkout at commit
60cf80e, about 110 minutes beside other runs)::

   SIGNOFF OPEN trunk_eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

Setup +11.66 ps at SS (``fout_ready`` into ``u_status/u_output``), hold
+11.32 ps at FF, 552.96 mW, 0.055% of cells added and 0.018% moved;
``frozen``, ``equiv``, DRC, LVS and ``mutants`` pass. IR reads 5.5396% and
5.9007%, as before, and ``levels`` holds the ECO tile's open verdict.

Own checks on the ECO layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-rounds-trunk``
     - ``equiv`` and ``frozen`` pass on the round's own database
   * - ``make eco-count-trunk``
     - 21 added, 0 removed, 40 resized, 7 moved, no flop added (0.06%, 0.02%)
   * - ``make port-clocks-eco``
     - pass; ``core_clk`` port registers within 31.4 ps of the mean at FF (window 44.4 ps)
   * - ``make ir-tiles-eco``
     - pass; 0.576% VDD, 0.573% VSS
   * - ``make vt-share-trunk-eco``
     - pass; 235 of 38,140 cells SLVT (0.62%)
   * - ``make scan-sim-tile-eco``, ``make scan-sim-trunk-eco``
     - pass; every chain of both levels, the trunk's 16 in 2,794 s
   * - ``make flat-timing-eco``
     - fails in three sessions, below

::

   FAIL flat_timing trunk func SS: setup WNS -1.6 ps, TNS -9.3 ps
   flat_timing trunk func SS: worst setup     -1.6 ps  u_tile_2/u_conv1/pass4$_DFF_P_/QN -> u_tile_2/u_conv1/g_lane[6].u_lane/acc[22]$_DFF_P_/D
   FAIL flat_timing trunk func FF: hold WNS -0.3 ps, TNS -0.3 ps
   flat_timing trunk func FF: worst hold     -0.3 ps  fout_ready -> u_status/u_output/skid_data[100]$_DFFE_PP_/D

The bypass paths into ``tout_ready`` now pass. The setup miss lies inside
the tiles, on the ECO tile's own miss (-9.2 ps in the tile alone). The hold
miss is a port path that the trunk's sign-off reads at +13.4 ps: flat
timing takes the port budgets' mean clock arrival over the tiles' flops
too, as the trunk's constraints note for the tiles' scan inputs. The round
sped up the ``fout_ready`` paths, and the earlier ECO trunk read +0.1 ps
there. A second held-wire round to add hold on that path was not run,
since held nets lose their route guides (FLW-0985).
