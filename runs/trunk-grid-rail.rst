Trunk: the rail next to each tile and the tile chains' scan inputs
==================================================================

The trunk after its second repair round (runs/trunk-axi-handshake.rst) left
two of the project's own checks failing. Both causes were read from the
layout and the timing reports, and both fixes needed the trunk rebuilt, so
it was rebuilt from synthesis on the views of the signed-off tile with the
flow of commit bd3aae9, 8 threads.

The rail under the tiles
------------------------

``make ir-tiles`` read 2.59% on VSS against 2.0% in the top row of the
margin below ``u_tile_4``. The rows stop 2 um short of a tile
(``MACRO_ROWS_HALO_Y``), and the tiles' macro grid had a halo of 2 um too,
which ended the trunk's M5 straps at 5.96 um, at the top rail of the margin
(y = 5.94 um), with no room for the via stack. The grid was built again on
the floorplan database with each halo, and the stacks under ``u_tile_4``
counted by rail (33 M5 straps of each net cross the margin there)::

   rail y (um)   halo 2 um              halo 1 um below and above
   VSS 5.40      33 stacks to M5        33
   VDD 5.67      33                     33
   VSS 5.94      none                   33, and 33 vias to the M6 strap at 6.90

The margin above the tiles had its stacks with either halo, since its first
rail starts at the row edge. The tiles' macro grid now has a halo of 1 um
below and above (``flow/trunk/pdn.tcl``); the channels keep 2 um.

The tile chains' scan inputs
----------------------------

Flat timing missed hold at FF by 6.8 ps on ``scan_in[2]`` into
``u_tile_0``'s first scan flop, where the trunk alone, on the tile's timing
model, read +14.4 ps on the same path in sign-off's run of that layout. The
flat path (``build/checks/flat/trunk-func-FF/hold_paths.rpt``)::

   467.9 ^ u_tile_0/u_conv2/u_bias0/q[33]$_SDFF_PN0_/CLK   reference of the input delay
   469.1 v scan_in[2] (in)
   582.0 v u_tile_0/u_conv1/u_bias2/q[66]$_SDFF_PN0_/SI    after seven buffers
   575.6 ^ u_tile_0/u_conv1/u_bias2/q[66]$_SDFF_PN0_/CLK   capture, late, through the tile's own tree
   -6.8 slack (VIOLATED)

Flat timing takes the registers' mean clock arrival over the tiles' flops
as well as the trunk's, and derates the tile's own tree by 5%, which the
timing model's hold arc does not carry. The two readings differed by
21.2 ps, and only the eight tile chains' inputs, which reach the tile
through buffers alone, had no more slack than the repair margin. The flow
now repairs those eight paths with a minimum input delay of -25 ps
(``TRUNK_TILE_SCAN_HOLD_MARGIN`` in ``flow/trunk/config.mk``, read by
``constraints/trunk.sdc``); sign-off and flat timing keep the minimum of 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Previous trunk, setup SS / hold FF (ps)
     - This trunk, setup SS / hold FF (ps)
   * - After the tree
     - +0.8 / +10.0
     - +0.8 / +10.0
   * - Global route
     - +5.8 / -21.2
     - -8.0 (71 endpoints) / -15.0 (42)
   * - Routed
     - -0.3 / -29.4
     - -14.4 (91) / -17.8 (59), 23 slew misses
   * - First repair round
     - -6.2 / +5.3, 61 slew misses
     - +8.9 / +7.8, 28 slew misses
   * - Second repair round
     - +9.2 / +10.9
     - +16.3 / +12.8, 23 slew misses

The figures are the flow's own, both corners in one session. The placement
and the tree came out as before, since neither fix touches them. At global
route the worst setup paths were again ``fout_ready`` into the output stage,
and after routing one north data input (``axn_wdata[67]``, -14.4 ps). The
first repair round added 1,860 cells (hold and slew buffers) and took 63.9
minutes at 14.8 GB, the second 156 cells in 63.2 minutes::

   cells: 64820 at the start, 156 added, 0 removed, 3 resized, 26 swapped in Vt, 1 moved; flops added 0
   nets changed 307, detailed route violations 0, antenna violations 0
   after slow: setup WNS 16.3 ps, TNS 0.0 ps, hold WNS 14.2 ps, TNS 0.0 ps
   after fast: setup WNS 169.4 ps, TNS 0.0 ps, hold WNS 12.8 ps, TNS 0.0 ps
   after: failing endpoints setup 0, hold 0; slew violations 23, capacitance 0

The round counts slew at both corners in one session; the stock final
report of the same layout counts no slew miss.

Sign-off run
------------

``signoff run signoff/trunk.toml --record -j 10`` on the layout after the
second round, with the signed-off tile's GDS and its sign-off run under
``build/signoff/tile``::

   SIGNOFF FAIL trunk (not signed off): 27 passed; failed: electrical; open: ir;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous trunk, first repair round (runs/trunk-axi-handshake.rst)
     - This trunk
   * - Setup at SS
     - -0.7 ps, 1 endpoint
     - +18.0 ps
   * - Hold at FF
     - +5.3 ps
     - +12.8 ps
   * - Slew misses
     - 43 pins at SS, scan enable of ``u_hop_3``'s slice
     - 23 pins at FF and 6 at TT, the same net
   * - DRC, LVS, routing, macros, levels, clocks
     - pass
     - pass (DRC 54.7 minutes)
   * - IR (sign-off's solver)
     - 5.38% VDD, 5.74% VSS
     - 5.38% VDD, 5.74% VSS

The IR check reads to the digit what it read on the previous layout, since
its worst nodes are the middle nodes of ``u_tile_1``'s supply pins, where the
solver puts the tile's current; ``trunk:ir`` stays a tool row.

The slew misses sit on one net, the scan enable of ``u_hop_3``'s slice (59
loads over 40 um in the channel west of ``u_tile_4``), behind one
BUFx24_ASAP7_75t_R (``load_slew4688``) that the slew repair had added::

   u_hop_3/u_slice/skid_data[1]$_DFFE_PP_/SE    0.320000    0.339547   -0.019547 (VIOLATED)
   u_hop_3/u_slice/skid_data[21]$_DFFE_PP_/SE   0.320000    0.320980   -0.000980 (VIOLATED)

The repair rounds estimate every net that their slew repair buffers from
placement (RSZ-0074 on the routed trunk, see ``flow/lib/eco_round.tcl``),
and the second round read no slew miss before routing and 23 after. A
third round that only swapped the drivers of the slew misses to LVT, which
changes no wire, was tried on this layout: it swapped that one buffer and
left 22 misses by the extracted parasitics, so the slew comes from the
net's wire and loads rather than from the driver's flavour, and the round
then stopped (FLW-0971, the route check after a round without routing). It
was not kept. The net needs its loads split between drivers on routed
parasitics, which costs a routed round and a new sign-off run, and stands
as ``trunk:electrical:slew/*`` in ``signoff/pending``.

Own checks
----------

On that sign-off run's layout and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Previous trunk
     - This trunk
   * - ``make ir-tiles``
     - VDD 0.40%, VSS 2.59% (FAIL)
     - VDD 0.393%, VSS 0.394% (PASS)
   * - ``make flat-timing``
     - setup +13.1 ps at SS, hold -6.8 ps at FF (FAIL)
     - setup +13.1 ps at SS and hold +9.1 ps at FF, both inside the tiles (PASS)
   * - ``make port-clocks``
     - PASS
     - PASS, trunk ``core_clk`` port registers within 17.3 ps of the mean at FF, ``fabric_clk`` 45.1 ps of 62.5
   * - ``make vt-share-trunk``
     - 0.39%
     - 0.51% (PASS)
   * - ``make scan-sim-trunk``
     - PASS, 16 chains
     - PASS, 16 chains (3,102.5 s), each scan output following its input after exactly the chain's length
   * - ``make signoff-floorplan`` (trunk)
     - PASS
     - 7 met, channels 12.00 um (PASS)

``ir_tiles`` now finds its worst VSS pin at ``wire1738`` on the clock spine
(319.0, 210.1 um), not in the margin. Flat hold on the tile chains' inputs is
no longer among the worst paths; the worst hold is the tile's own 9.1 ps.
