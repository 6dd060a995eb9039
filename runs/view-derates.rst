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
