Tile: nets across the macro columns
===================================

The two SRAM columns stand over the tile's full height and block M1 to M4,
so every net between the west and the east strip must pass through the
16.08 um gap at mid-height, on M2 and M4. The global router does not detour
a net through the gap unless the net's bounding box already reaches it, so
a net between the strips well above or below the gap was routed straight
over both columns, one unit of overflow in every gcell of their 33 um. The
probe of the unguided placement counted 236 such nets, 104 of them scan
links, against the 130 that the RTL sends between the strips.

Four changes, in the order in which the runs called for them:

* Each scan chain now runs through a band of the west strip and then a band
  of the east one, so that it crosses the columns once (``scan_order_by_side``
  in the scan library). The serpentine over the whole width crossed them
  twice in every 2.7 um strip.
* After placement repair, every net with pins on both sides gets a buffer in
  the gap that takes its far-side loads (``gap.tcl``), and again before global
  routing. An output port keeps the net named after it.
* The SRAM early branch has one leaf for each column at mid-height beside the
  column's pin edge, fed from a driver in the gap. The first version grouped
  the SRAMs by the core's centre line, which lies 6 nm west of the columns'
  seam, and put all eight on the west side.
* Global placement keeps each unit in its strip (``guides.tcl``, released
  before repair), as tried before in the strip-guide record. Without it the
  placer left registers of east-strip clock groups on the west side, and the
  tree builder's branches for those groups crossed the columns on 31 clock
  nets. Gap buffers on those nets after the tree gave detours of up to
  400 ps; buffers added before the tree let the tree builder balance the
  branches 150 ps apart; moving the 91 stray registers to their group's side
  added about 200 new crossing data nets, and the gap overflowed. With the
  guides no register had to move, one gap buffer splits the free-running
  clock by side ahead of the tree, and placement met timing.

In the flow's constraints the scan ports now have no budget when
``SCAN_EN_FREE`` is set, because the flow times them at the functional period
while they only move in shift at 10 ns. The strip-guide run had spent its
repair on 6,004 scan-enable paths for that reason. Sign-off still gives them
40% of the period in both modes.

Global-route figures (``global_route -allow_congestion``, M2 to M5, the flow's
layer adjustments unless stated):

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across the columns
     - Gap buffers
     - Overflow
     - Runtime
   * - unguided, serpentine scan (before)
     - 236
     - 0
     - 10,443 (M2 9,203, M4 1,239)
     - 5 min 51 s
   * - unguided, scan by side, gap buffers
     - 15
     - 186
     - 1,121 (M2 885, M4 236)
     - 20 s
   * - same, after the tree, in the flow
     - 31 clock nets
     - 186 + 64
     - about 60 at the gap's east mouth after 15 iterations
     -
   * - guided, scan by side, gap buffers, M2 and M4 at 0.15
     - 0
     - 58 + 74
     - 0
     - 2 min 17 s

The last row is the flow's global route stage (``make tile-grt``). Timing at
SS in mode ``func`` from the stage reports of that run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Utilization
   * - detailed placement
     - placement
     - +12.7
     - 0
     - -13.9 (before the tree)
     - 46,641
     - 53.4%
   * - clock tree and repair
     - placement
     - +0.2
     - 0
     - +0.1
     - 58,363
     - 57.0%
   * - global route and repair
     - global route
     - -64.4
     - -4,726
     - +8.8
     - 59,848
     - 57.4%

The clock tree step added about 11,700 cells, most of them hold buffers
(RVT rose from 1,806 to 12,426 cells). The tree builder balances the two
halves of the clock by delay chains on the west root, which lifts the
insertion delay by about 150 ps at FF; the skew left between gated and
free-running branches, about 70 ps at FF, is what the hold buffers pay for.
Both are open. The worst setup paths after global route run from the
configuration registers in the west strip to the skip add's requantizers in
the east strip, through the gap.
