Tile: power grid generation that did not finish
===============================================

The first floorplan run stopped in ``pdngen`` for more than six minutes with
440 warnings of this kind, and was ended by hand::

   [WARNING PDN-0110] No via inserted between M4 and M5 at (34.8920, 248.4480) - (34.9200, 248.5440) on VSS

A stack sample showed ``pdn::RepairChannelStraps::repairGridChannels``
calling itself more than 25 levels deep. There were two causes. The M5 strap
pair at an offset of 0.3 um from the core edge straddled the west column's
edge at x = 34.844 um, so the macro's M4 bars could not take a via there. And
the tile's grid script called ``pdngen`` itself, while the flow's power step
calls it again after the script, so the grid was built twice and the second
pass went into channel repair.

The straps now start 2.7 um from the core edge, which keeps every pair at
least 1 um from the three column edges, and the grid script only defines the
grid. Grid generation takes 11 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Strap offset
     - ``pdngen`` calls
     - PDN-0110 warnings
     - Time
   * - before
     - 0.3 um
     - 2
     - 440
     - over 6 min, not finished
   * - after
     - 2.7 um
     - 1
     - 0
     - 11 s

Not checked yet: static IR drop of this grid, which needs the routed design.
