Tile: strip guides for global placement (not adopted)
=====================================================

The tile's global-route probe after the gap fix still overflowed over the
macro columns, on east-strip nets whose cells the placer had spread into the
west strip. Two runs guided each module into its strip during global
placement only: two INCLUSIVE regions from the core edges to the rows beside
the macro columns, filled by module name, released before repair and
detailed placement. The first attempt at a region had failed to legalize
(DPL-0036), because a region matched by module also pulled in that module's
macros, so global placement counted 5,650 um2 of macros against a strip's
free area. Macros and fixed cells are now left out of the groups. The second
run also leaves free the 122 cells that drive a net between the strips, so
that they are placed in the gap.

The probe was the same for the three placements (``global_route
-allow_congestion``, M2 to M5, three extra iterations, Liberty loaded), run
on copies of the flow in a separate build folder.

.. list-table::
   :header-rows: 1

   * - Placement
     - M2
     - M4
     - Overflow
     - WNS at SS
     - TNS
     - Utilization
   * - unguided
     - 9,203
     - 1,239
     - 10,443
     - +21.7 ps
     - 0
     - 52.9%
   * - two strips
     - 4,954
     - 1,416
     - 6,372
     - -83.4 ps
     - -5,210 ps
     - 53.5%
   * - two strips, crossing drivers free
     - 4,187
     - 1,770
     - 5,959
     - -80.0 ps
     - -6,860 ps
     - 53.5%

The guides are not adopted, because they cost 100 ps of setup slack. The
likely causes are two, neither tested: with the placer's own buffers kept
virtual (``GPL_KEEP_OVERFLOW = 0``), the scan enable tree is left to
``repair_design``, and ``repair_timing`` then spent its effort on 6,004
scan-enable paths that sign-off holds by case analysis; and the narrower
strips stretch conv1's lanes. What remains of the overflow is mostly the scan
order (4,248 of 5,959 on 72 nets into SI pins): the stitch walks each 2.7 um
band from west to east, so every band hops over a macro column. Ordering each
chain through one strip, with one crossing at the gap, and giving the macros a
side in the crossing test are the next steps.
