Trunk: first pass through global and detailed routing
=====================================================

``make trunk-final`` runs the stock flow's clock tree, global route, route
and finish stages after ``trunk-place-detail`` and writes a report of each
stage's database (``flow/trunk/report.tcl``: cells, flavors, setup and hold
at both corners in mode ``func``, clock arrivals at the tiles' pins, the port
registers and the means). The final report reads the extracted SPEF once for
each corner. Every run below used the placed tile's views
(``TILE_STAGE=3_place``) and ``NUM_CORES=4``, so its figures are estimates.

Global routing met the layers' capacity after ten of the thirty extra
iterations that the flow allows::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             3076318        361289           11.74%             0 /  0 /  0
   M7             5632114         56208            1.00%             0 /  0 /  0
   Total         15825999       1221311            7.72%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Failing setup / hold endpoints
   * - synthesis
     - 26,968
     - 0%
     -
     -
     -
   * - placement
     - 31,284
     - 0%
     - -132.1 / -1,661
     - +4.9
     - 72 / 0
   * - clock tree
     - 35,105
     - 1.4%
     - -107.1 / -17,244
     - -12.6
     - 299 / 195
   * - global route, no repair
     - 35,105
     - 1.4%
     - -198.4 / -81,453
     - -99.3
     - 800 / 1,036

Mode ``func`` as sign-off reads it, placement parasitics up to the clock
tree and global-route parasitics after it. The global-route row comes from
a copy of the run with ``SKIP_INCREMENTAL_REPAIR=1``, made so that detailed
routing could start early. In the run with the stock repair, repair_design
took 1,345 s for 736 slew violations (1,182 buffers) and repair_timing ended
at -116.3 ps on the flow's own constraints, with 136 endpoints left, mostly
the output stage's data registers on the early branch.

What is left at global route is the clock skew that global routing brings
to the spine (see the clock tree record), the early branch's lead over the
mean, and the inputs of the outer W groups' control registers.

Detailed routing of the copy ran its first iteration in 46 minutes on four
threads and ended it with 12,410 violations, most of them on M2 and M3
(end-of-line keep-out 4,133, shorts 1,534, spacing 1,073). The run was
still in its later iterations when this record was written, so no DRC count,
extracted timing or GDS exists yet::

   [INFO DRT-0199]   Number of violations = 12410.
   eolKeepOut           0   3264      0    869      0    426      0     96      0      6      0      3
   Short                0   1036     59    498      6    102      6    180      9     40      5     60

Run times: synthesis 41 s, floorplan 90 s, placement 7 min, clock tree
7.5 min (155 s in the balance and repair hook), pin access 213 s, global
route 339 s, repair_design 1,345 s.

Run on the tile's global-route views
------------------------------------

The trunk was then built again from synthesis on views of the tile's
global-route database, which has its clock tree (``make trunk-final
TILE_STAGE=5_1_grt SKIP_INCREMENTAL_REPAIR=1``, ``NUM_CORES`` 4, and 10 for
detailed routing), so that its tree could be balanced against a tile with
one. The tile's routed views came later and differ from these by the
routing's parasitics. Global routing again ended with no overflow after 15
iterations, in 12 min 47 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Failing setup / hold endpoints
   * - clock tree
     - 36,960
     - -170.3 / -127,965
     - -7.8
     - 2,306 / 74
   * - global route, no repair
     - 36,960
     - -324.7 / -204,098
     - -160.0
     - 2,165 / 1,225

Clock arrivals at global route, SS::

   slow core_clk: mean register arrival 901.6 ps
   slow tile clock pins, ps: 589.4 602.9 601.8 597.9 407.8 566.5 575.6 584.7
   slow fout_* and fin_ready registers: 615.0 to 621.3 ps

The spine's balance does not hold after global routing here either: the
tile pins spread over 195 ps, ``u_tile_4`` the earliest, and the paths from
one hop to the next and from each tile's ``tout_valid`` into its hop fail by
up to 325 ps. The balance places each position's registers the middle of
the view's two insertion delays after the tile's pin. The routed tile's
view gives 90.5 and 528.9 ps at SS, and the smaller is the SRAM early
branch, so the middle stands about 200 ps ahead of the tile's registers; the
registers' mean (about 510 ps at SS) is the figure to balance against. The
early branch arrives at 615 to 621 ps, against 350 ps.

Detailed routing of that run took 60 min on 10 threads (13.3 GB) and ended
with no violation::

   [INFO DRT-0199]   Number of violations = 13235.
   [INFO DRT-0199]   Number of violations = 2776.
   [INFO DRT-0199]   Number of violations = 2111.
   [INFO DRT-0199]   Number of violations = 280.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The tile's routed views were written while the trunk was in detailed
routing, and the flow's finish target then found its synthesis out of date
and began the trunk again. That run was stopped after its floorplan, and
the finish and GDS steps were run on the routed database by the stock
flow's own targets (``do-finish``, ``do-gds``). The first GDS merge failed
because the trunk's configuration named no layout for ``npu_tile``
(``LEF Cell 'npu_tile' has no matching GDS/OAS cell``); the routed tile's
GDS is now passed in as ``ADDITIONAL_GDS``. The final report read the
routed tile's views and the extracted SPEF at each corner:

.. list-table::
   :header-rows: 1

   * - Figure (``6_final``, extracted)
     - Value
   * - standard cells
     - 36,960 (4,932 flops, 16,287 buffers and inverters)
   * - setup WNS / TNS at SS
     - -287.6 / -133,960 ps, 1,510 endpoints
   * - hold WNS at SS and FF
     - -144.5 and -136.4 ps, 951 endpoints
   * - mean ``core_clk`` register arrival
     - 852.5 ps at SS, 560.3 ps at FF
   * - tile clock pins at SS
     - 394.2 to 549.9 ps (``u_tile_4`` earliest)
   * - ``fout_*`` and ``fin_ready`` registers
     - 562.6 to 572.1 ps at SS, against 350 ps
   * - router violations
     - 0

The worst setup path runs from one hop's slice into the next
(``u_hop_2/u_slice`` to ``u_hop_3/u_slice``), and the hold misses are on the
same hops, both from the skew along the spine.
