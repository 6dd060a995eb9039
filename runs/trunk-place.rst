Trunk floorplan and placement
=============================

``make trunk-place-detail`` with ``NUM_CORES=4``, on the netlist of the
trunk's synthesis run. The tile's LEF and Liberty came from the tile's
floorplanned database, before its cells were placed, so every figure here
rests on an abstract of an unplaced tile and is an estimate. The tile's timing
model then has no wire load and no clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile abstract from
     - Tile
     - Die
   * - A, B
     - ``2_3_floorplan_tapcell``, no supply pins yet
     - 103.14 x 356.4 um
     - 949.12 x 372.4 um
   * - C
     - ``2_floorplan``, with its M5 supply pins
     - 102.006 x 356.4 um
     - 940.048 x 372.4 um

Run A: macro placer and the first guides
----------------------------------------

The tiles are placed by ``flow/trunk/floorplan.tcl``. The macro placer still
checks each fixed macro with its halo and stopped at the stock 10 um::

   [ERROR MPL-0006] Found macro that does not fit in the core.
      Height  |            376.40 |   370.17

``MACRO_PLACE_HALO`` is now 2 um, the same as the rows' halo.

The first guides were regions over every channel and strip, made at the
floorplan. The placer keeps every cell outside a group out of all regions::

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0007] Movable instances:                1608
   [INFO GPL-0009] Dummy instances:                 33672

The 1,584 port buffers, which the flow adds just before global placement, and
the buffers of timing-driven placement were pushed into the 8 um margins north
and south of the tiles, the west and east pins' buffers about 180 um from their
pins. Repair then added 6,998 buffers, and detailed placement, which keeps
ungrouped cells out of the regions, had not finished after three minutes and
was stopped.

Runs B and C: guides for global placement only
----------------------------------------------

``flow/trunk/guides.tcl`` now runs just before global placement. It buffers
the ports itself (``DONT_BUFFER_PORTS = 1``), so that each port buffer joins
the region of its pin, and makes the regions. ``flow/trunk/place_release.tcl``
counts the guided cells inside their regions and removes the regions after
global placement, so that repair and legalization are free. Placement is not
timing driven (``GPL_TIMING_DRIVEN = 0``), because that mode removes the port
buffers and adds buffers of its own outside every group.

Run C::

   position 0: 4985 cells in 1.08 to 20.0 um
   position 4: 4121 cells in 464.024 to 476.024 um
   guide position_4: 4121 of 4121 cells inside
   [INFO GPL-1016] Region 'position_4' placement finished at iteration 1142
   [INFO GPL-0042] Number of overflowed tiles: 83042 (7.71%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO RSZ-0038] Inserted 9432 buffers in 3415 nets.
   [INFO DPL-0313] Found 0 cells in wrong regions.
   [INFO DPL-0311] Found 0 overlaps between adjacent cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - guided cells inside their region after global placement
     - all, port buffers outside every region
     - all, with the port buffers
     - all, with the port buffers
   * - density overflow at the end, each region
     - not read
     - 0.10
     - 0.10
   * - placer's routing estimate, overflowed tiles
     - not read
     - 1.3 to 2.0%
     - 7.7%
   * - repair buffers (slew, capacitance)
     - 6,998
     - 9,528
     - 9,432
   * - detailed placement
     - stopped after 3 minutes
     - 56 s, legal
     - 55 s, legal

The repair buffers did not fall, and they are not the floorplan's fault. At
global placement in run B, 3,426 nets broke the slew limit of 320 ps at SS:
1,048 bits of the slices' bypass, which cross a whole tile to the next hop,
383 of the configuration bus, which does the same, 1,395 nets of the W slice
and 574 port-buffer nets. Each AXI bit runs 372 um from its north pin to its
south pin, wherever its registers stand in the channel, and single-drive flops
need repeaters on that. The placer put each channel's cells in its upper half,
which wire length alone does not forbid, because the slices' handshakes come
from the centre.

Run C has 37,870 standard cells besides the 24,839 tap and end cells (the
rows are cut at every tile edge), 5,859 um\ :sup:`2` of them, in regions
filled to 8 to 12%.

Grid
----

In run C the grid of ``flow/trunk/pdn.tcl`` put 9,813 V5 vias for each net
from the trunk's M6 straps onto the tiles' M5 supply pins, about 1,227 a tile
(18 pins for each net under 66 straps). V6 vias stand in arrays of 3 x 7 cuts
at 80 nm. Runs A and B had no supply pins in the abstract::

   [WARNING PDN-0231] u_tile_0 is not connected to any power/ground nets.

Global route probe
------------------

A global route of run C's placed database, outside the flow (the clocks routed
as signals, three extra iterations of the router), confirms the placer's
estimate::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1805714        292838           16.22%             4 /  0 / 186160
   M4             1654381        141084            8.53%             5 /  0 / 94096
   M6             3128408       1196366           38.24%             3 /  0 / 75178
   M7             5754090        114112            1.98%             0 /  0 /  0
   Total         16098630       2560248           15.90%            12 /  0 / 355434

Every overflow is horizontal. Of the 10,000 overflowed cells that the
congestion report lists (its limit), 99.5% lie over the tiles, where M6 is the
only horizontal layer, and 35,500 of their 39,600 net entries are the W
slice's. 5,857 of its nets span more than 100 um from east to west. They are
the repair buffers' segments of the slice's three shared enables, which run
from the handshake registers at the centre to all 1,154 payload registers in
the nine positions. The
configuration bus and the hops add 3,800 of the entries. A copy of the W
slice's handshake state in each position would keep those enables inside the
channels, which the flow cannot do by itself.

Not checked
-----------

No static IR drop, no timing after placement, no routing in the flow, and no
views of a placed, routed or clock-tree tile. The picture
``doc/figures/trunk_placed.png`` is made from run C by ``make trunk-picture``
(``flow/trunk/picture.py``).
