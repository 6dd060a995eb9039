Trunk: slew on the scan enable columns
======================================

The trunk of runs/trunk-grid-rail.rst failed sign-off's electrical check on
23 scan enable pins of ``u_hop_3``'s slice alone (0.3395 ns at FF against
0.32 ns). The repair rounds were run again on the same first round
(``eco_repair.odb``, unchanged), with the flow of commits 54923be and
8918f8a, 8 threads.

Cause
-----

The net (``net4671``) was read on that layout with sign-off's parasitics.
One BUFx24 at the top of a column drives 59 SE pins spread over 40 um below
it::

   Net net4671
    Pin capacitance: 57.24-70.88
    Wire capacitance: 13.85-13.85
    Total capacitance: 71.09-84.73
    Number of loads: 59
   Driver pins
    load_slew4688/Y output (BUFx24_ASAP7_75t_R) (418, 231)

The slew comes from the wire's resistance between the driver and the far
end of the column, not from the driver, which is why a faster driver alone
left 22 of the 23 misses. It is worse at FF than at SS because the SE pins
load more there (0.97 to 1.20 fF against 0.80 to 1.05 fF). Of the 84 nets
with 20 or more loads on that layout, the 40 slowest read 0.10 to 0.34 ns,
each with 27 to 94 loads behind a BUFx12, BUFx16f or BUFx24. The rounds' slew repair estimates these nets from
placement, and the routed figure depends on the route that the column got.

Fix
---

``split_slow_loads`` in ``flow/trunk/eco.tcl`` reads the routed slew at
each load of every net with more than 24 loads, and splits a net whose
worst load is above a threshold. Its loads are bisected along the wider
side of their spread into groups of at most 24, and each group gets a
BUFx12f at its centre. Only the new buffers move.

The second round split every net above 224 ps (70% of the limit) on the
first round's wires: 21 nets behind 82 buffers. Routed afresh, the 94 SE
pins of the output stage (``net1646``), which had read 231 ps on the
previous route and stayed below the threshold, came out at 354 ps::

   after slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 14.2 ps, TNS 0.0 ps
   after fast: setup WNS 162.0 ps, TNS 0.0 ps, hold WNS 12.7 ps, TNS 0.0 ps
   after: failing endpoints setup 0, hold 0; slew violations 39, capacitance 0

``signoff run signoff/trunk.toml --only timing,electrical`` on that layout
read setup +5.1 ps at SS and hold +12.7 ps at FF, and 39 slew misses at FF
(37 at SS and TT), all on that net, the worst 0.3542 ns. Since the same
column reads 0.23 or 0.35 ns depending on its route, a third round
(``split``) splits every net above 160 ps, half the limit, on the second
round's wires.

The third round split 34 nets behind 128 buffers, ``net1646`` among them
(4 groups), and then repaired setup and hold as the second round does. It
took 75.6 minutes at 14.2 GB::

   cells: 65037 at the start, 180 added, 0 removed, 3 resized, 159 swapped in Vt, 2 moved; flops added 0
   nets changed 264, detailed route violations 0, antenna violations 0
   after slow: setup WNS 17.5 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
   after fast: setup WNS 165.8 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
   after: failing endpoints setup 0, hold 0; slew violations 0, capacitance 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew misses
     - Cells
   * - first (``repair``), as before
     - +8.9
     - +7.8
     - 28
     - 37,063
   * - second (``settle``), before the split (runs/trunk-grid-rail.rst)
     - +16.3
     - +12.8
     - 23
     - 37,219
   * - second, splitting above 224 ps
     - +5.0
     - +12.7
     - 39
     - 37,280
   * - third (``split``), splitting above 160 ps
     - +17.5
     - +9.9
     - 0
     - 37,460

The figures are the flow's own after each round's route, both corners in
one session. The SLVT share rose from 0.51% to 0.94% with the third round's
159 Vt swaps.

Sign-off run
------------

``signoff run signoff/trunk.toml --record -j 6`` on the layout after the
third round (checkout at commit 8918f8a), with the signed-off tile's GDS and
its sign-off run under ``build/signoff/tile``::

   SIGNOFF FAIL trunk (not signed off): 27 passed; failed: electrical; open: ir;
   not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   13 of 14 items passed, 196 s
           fail pending/slew/*: nothing fails under the pending row trunk:electrical:slew/*: remove the row

Every slew item passed at SS, TT and FF in both modes, and the electrical
check failed only on the pending row of the previous layout's slew misses,
which was still listed. The row has been removed, and
``signoff run signoff/trunk.toml --only electrical`` on the same layout
then passed 13 of 13 items. A whole run with the row removed was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous trunk (runs/trunk-grid-rail.rst)
     - This trunk
   * - Setup at SS
     - +18.0 ps
     - +22.1 ps (``axn_wdata[201]`` into W group 3)
   * - Hold at FF
     - +12.8 ps
     - +9.9 ps
   * - Slew misses
     - 23 pins at FF and 6 at TT
     - none
   * - Port-register skew at FF, ``core_clk`` / ``fabric_clk``
     - not listed there
     - 18.6 ps / 46.0 ps (limits 46.3 and 62.5 ps)
   * - IR drop (tool row)
     - 5.38% VDD, 5.74% VSS
     - 5.3843% VDD, 5.7353% VSS, the same
   * - DRC, LVS, routing, macros, levels, clocks
     - pass
     - pass (DRC on 706 windows in 96.6 minutes, beside other runs)
   * - Cells, cell area
     - 37,219, 5,036 um2
     - 37,460, 5,087 um2
