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
