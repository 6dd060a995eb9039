Tile: first synthesis and the lane count
========================================

The first synthesis of ``npu_tile`` (``make tile-synth``, Yosys with the slang
front end, ``SYNTH_HIERARCHICAL = 1``, scan flops swapped in) gave far more
cells than the plan's estimate of 28,000. The 32 MAC lanes took more than
half of them, at 940 cells a lane, because the empty adder map leaves every
full adder of the 8x8 multiplier and the 24-bit accumulator as gates.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - Flops
     - MAC lanes
   * - ``MAC_LANES`` 16
     - 55,431
     - 7,198
     - 6,587
     - 30,080
   * - ``MAC_LANES`` 8, RTL as committed
     - 48,221
     - 6,453
     - 6,536
     - 14,480

``MAC_LANES`` was set to 8 from the first figure, the value nearest to the
estimate. The count at 8 lanes stays above the estimate because the skip add
grew from 129 cells to 12,545 once its four requantizers were in the netlist.

The core width follows from the 8-lane synthesis at 53% of (cells + macros)
over the core: (6,517 + 11,236) um2 / 0.53 / 352.08 um = 95.14 um, rounded up
to 95.148 um (1,762 sites). The die is 99.468 x 356.4 um.

Mapping with LVT, SLVT and RVT all open to ABC chose among flavors of equal
area at random: 36% SLVT and 44% RVT before any placement. Synthesis now maps
to LVT alone and leaves SLVT to timing repair (see the placement record).

Not checked here: the lane's own multiplier structure against a Booth or
adder-mapped alternative.
