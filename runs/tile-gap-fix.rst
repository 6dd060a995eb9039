Tile: nets through the macro gap and the activation broadcast
=============================================================

Two faults of the first placement (see the first placement record) were
fixed in the RTL and the tile was placed again with ``make
tile-place-detail`` (``NUM_CORES=4``), same floorplan and settings.

The gap between the macro columns carried about 605 nets between the west
and the east strip, counted on the synthesized netlist by module, against
the plan's 150. The skip data crossed as 384 wires (east write data, bank 1
read data and the skip pixel), the configuration toward conv2 as 128-bit
words and the sequencer's counters as wide buses. The skip data now crosses
as one 32-bit bus with bank 1 and its word assembly in the east strip
(``u_skip_east``), conv2 assembles its own weight words from the 32-bit
configuration writes, and each convolution runs its own slot counter from a
registered slot start: 130 nets cross.

The worst setup path ran from conv1's broadcast activation register through
about 190 ps of buffering to 48 loads in each lane. Each lane now registers
its own copy of the activation byte, kept apart by ``keep_hierarchy``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After the fixes
   * - cells placed
     - 48,614
     - 47,895
   * - flops
     - 6,344
     - 6,607
   * - nets between the strips (synthesized netlist)
     - 605
     - 130
   * - setup WNS at SS, 925.9 ps
     - +13.4 ps
     - +21.7 ps
   * - SLVT share
     - 0.2%
     - 0.1%
   * - global-route probe overflow (M2, M4)
     - 16,098 (13,624, 2,474)
     - 11,918 (9,676, 2,242)

The report of the second run::

   standard cells 47895, area 6469.7 um2
     flops 6607, clock gates 49, buffers and inverters 10069
   utilization (cells + macros) / core 52.9%
   slow: setup WNS 21.7 ps, TNS 0.0 ps, hold WNS 12.6 ps, TNS 0.0 ps
   fast: setup WNS 297.1 ps, TNS 0.0 ps, hold WNS -14.0 ps, TNS -904.1 ps

The worst paths are now the requantizers' ``scale_q`` to ``product_q`` in
``u_skip_add`` (+21.7 ps) and conv1's pass flags into the lane accumulators
(+24.7 ps).

The probe (``global_route -allow_congestion``, M2 to M5, three extra
iterations) still overflows. Its hot spots lie over the macro columns, not
in the gap, on nets of ``u_conv2`` (lanes, row-buffer address, weight word,
delay line) and ``u_skip_east``: the placer spreads east-strip logic into the
west strip and across the columns, because nothing tells it which strip a
module belongs to. Guiding each strip's modules into their strip during
global placement is the next step. Not run: clock tree, routing, hold repair.
