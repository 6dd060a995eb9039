Trunk: the repair round as the base revision's last stage
=========================================================

The trunk with the north AXI port buffers at their pins
(runs/trunk-axi-inputs.rst, routed on the views of the clean build's routed
tile) missed hold at FF by 49.2 ps on 305 endpoints, hop to hop across a
tile, and setup at SS by 46.0 ps on the AXI inputs, with 145 slew misses.
Its repair round (``make trunk-repair``, the ``repair`` round of
``flow/trunk/eco.tcl``) ran on a copy of that trunk at 6 threads, with the
same tile views, before the repaired tile existed. The round extracted its
parasitics with the flow's rules, since no sign-off run had read that
database.

An edit-only run first showed hold repair taking setup on the ``fout_ready``
inputs from +10.0 to -24.6 ps (193 failing endpoints by estimate), so hold
repair now keeps 20 ps of setup slack and a sizing pass follows it
(runs/eco-rounds.rst). The round then routed the trunk afresh with 0
violations in 73.5 minutes at 15.5 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Edits, estimate
     - Routed
   * - Setup WNS at SS (ps)
     - -46.0
     - -26.2
     - -39.4
   * - Setup TNS at SS (ps), endpoints
     - -1,304.5, 90
     - -114.8, 9
     - -1,177.8, 125
   * - Hold WNS at FF (ps), endpoints
     - -49.2, 305
     - +9.9, 0
     - +0.2, 0
   * - Slew misses
     - 145
     - 50
     - 55
   * - Cells, SLVT
     - 33,715, 0.49%
     - 34,542, 0.74%
     - 34,542, 0.74%

Hold at FF is met. Every setup miss left is on ``fabric_clk``: the north
AXI data inputs into their groups' spare and output registers (-39.4 ps,
``axn_wdata[178]`` into ``u_axi_w/u_group_2``), and ``axn_wvalid`` into the
outer W groups (-31.1 ps); ``core_clk`` meets setup. Sizing cannot mend
either, because both are long crossings on M3 and M5 (runs/trunk-axi-inputs.rst).

The flow's report also finds 136 nets over a tile driven by less than
BUFx4, against the plan's rule, all of them new nets behind the round's
hold buffers (``net3903`` and on): hold repair puts its BUFx2 at the
driver's end of a crossing, so the buffer drives the crossing. Moving those
buffers to the loads' end, or hold buffers of at least BUFx4, was not run.

Sign-off
--------

``signoff run --record`` on the repaired trunk, from a clone of commit
1b97a02 with the views of the tile after its first repair round (the
trunk's GDS merged again with that tile's GDS), gave::

   SIGNOFF FAIL trunk (not signed off): 24 passed; failed: macros, record; open: slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Clean build (7a0b7c2)
     - Repaired trunk
   * - setup/func/SS
     - -95.2 ps, 98 endpoints, TNS -2.18 ns
     - -36.5 ps, 129 endpoints, TNS -1.38 ns, ``fabric_clk`` only
   * - hold/func/FF
     - -41.1 ps, 254 endpoints
     - -2.5 ps, 1 endpoint (``scan_in[0]`` to ``u_tile_0/scan_in[0]``)
   * - slew at SS
     - 83 pins, up to 0.578 ns
     - 55 pins, up to 0.367 ns (``u_axi_w/u_group_6/_0841_/B``)
   * - ir
     - 5.37% VDD, 5.72% VSS (tool: row)
     - passes, 0.52% VDD and 0.55% VSS
   * - clocks, DRC, LVS, routing
     - pass
     - pass
   * - macros
     - pass
     - fails: 11 differences from the tile LEF
   * - power (mW)
     - 535.2
     - 17.6

Static IR drop now passes on the trunk in the command's version 1.6d, which
reads the tiles' current over their pins (its note: "nothing fails under
the pending row trunk:ir"), so the ``tool:`` row is gone. The macros check
fails because the trunk was built with the clean build's tile LEF, whose
obstructions followed the extent of the occupied shapes (top edge at
399.119 um against 399.614 um on the repaired tile) and covered the
threshold implant layers. ``flow/lib/block_abstract.tcl`` now writes the
die's full rectangle on each blocked routing layer and no implant layer, so
the LEF no longer changes with a round, but this trunk must be rebuilt from
its floorplan on such a LEF before the check can pass. The levels check
stays open because this trunk's tile is not the tile that passed sign-off
(runs/tile-repair.rst). The record check failed only on its stale pending
row and wrote this run's figures to ``runs/signoff.csv``. The power figure
fell from 535.2 to 17.6 mW between the two records; the cause was not
traced.

``make port-clocks`` on this run and the tile's passing run passed: the
trunk's ``core_clk`` port registers stand within 6.7 ps of their mean at
SS and 29.4 ps at FF, its ``fabric_clk`` ones within 30.5 and 44.3 ps
(window 62.5 ps), and the latest at 912.0 ps at SS against 1,000 ps. Flat
timing was not run, because its tile would not be the trunk's.
