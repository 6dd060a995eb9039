Tile: trees for the broadcast control nets
==========================================

After routing, 86 of the routed tile's 132 setup misses at SS started at
three control registers that a whole array shares: ``u_conv1/first4`` (35
endpoints), ``u_handoff/channel_q`` (29) and ``u_skip_add/add_step_q``
(20). Placement repair had buffered each of them as a chain of about 40
loads a buffer over up to 280 um of the east or west strip, and the chain
routed far slower than global routing read it (runs/tile-clock-balance.rst
gives the stages of the select path). The clock tree stage already rebuilt
such chains as bisection trees, but only six or more buffers deep over 64
loads, which caught 8 nets, among them the scan enable and the resets.

The stage now rebuilds every chain two or more deep over 64 loads (62 nets,
in place of 535 repair buffers), and pairs upper tree nodes that no 100 um
span pairs over twice the span, after one such net left 0.41 ns of slew on
``tree_buffer_449/A``. The run restarts the clean build's tile
(runs/signoff-clean.rst) at the clock tree with the flow of commit b98b9d4
(``make tile-restart-cts`` and the later restart targets, ``NUM_CORES`` 6
to global route and 8 after)::

   [INFO FLW-0934] 62 fanout trees rebuilt in place of 535 repair buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build, routed
     - Clock tree stage
     - Global route
     - Routed
   * - Setup WNS at SS (ps)
     - -94.7
     - -2.2
     - -15.6
     - -73.3
   * - Setup TNS at SS (ns), endpoints
     - -2.72, 132
     - -0.002, 2
     - -0.08, 11
     - -0.72, 51
   * - Hold WNS at FF (ps)
     - -9.6
     - +1.2
     - +2.6
     - -9.0
   * - Slew misses
     - 119
     - 68
     - 3
     - 136
   * - SRAM lead at FF (ps)
     - 22.9 to 78.8
     - 63.9 to 64.2
     - 37.5 to 86.9
     - 36.5 to 70.4
   * - Setup at SS at 888.9 ps (ps)
     - -131.7
     - 
     - -52.6
     - -110.3
   * - Cells
     - 57,721
     - 
     - 58,713
     - 58,713

Figures are the flow's own reports (placement estimates at the tree stage,
global-route estimates, then the flow's extraction). The routed setup
misses now start at conv2's closing flag into the skip add's byte selects
(``u_conv2/last3`` to ``u_skip_add/g_unit[1].mult_byte_q[7]``, -73.3 ps,
ten cells) and at conv2's accumulators into the skip add's value registers
(-44.6 ps); the step select is no longer among them. The global route
still reads about 60 ps better than the routed tile, the hold repair at
global route added 696 buffers, and the slew misses went up from 119 to
136.

The first detailed route of this run was ended by the kernel's OOM killer
13 minutes in, at 19.9 GB, while the clean build's trunk sign-off, another
trunk route and a CI check shared the machine; it was routed again alone
(33 minutes at 8 threads).

Sign-off
--------

``signoff run --record`` on this tile (from a clone of commit 9680f86 with
its build folder linked to the run's) gave::

   SIGNOFF OPEN tile (not signed off): 24 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Clean build (7a0b7c2)
     - Control trees
   * - setup/func/SS
     - -94.7 ps, 132 endpoints, TNS -2.72 ns
     - -73.3 ps, 51 endpoints, TNS -0.72 ns
   * - hold/func/FF
     - -9.6 ps, 94 endpoints
     - -9.0 ps, 65 endpoints
   * - hold/func/TT
     - passes
     - -1.0 ps, 3 endpoints
   * - port_skew/func/SS
     - 59.5 ps (``u_conv2/read_addr_q[1]``, late)
     - 62.9 ps (``u_conv2/g_lane[4].u_lane/product_q[10]``, early)
   * - clock slew at TT
     - 59.8 ps
     - 60.5 ps on 2 pins, against 60 ps
   * - slew/func/SS
     - 119 pins, up to 0.428 ns
     - 136 pins, up to 0.460 ns
   * - IR drop
     - 0.64%
     - 0.72%
   * - DRC, LVS, routing
     - pass
     - pass

Setup and its total improved, and the step select is gone from the misses.
Every other class stayed where it was or moved by a few picoseconds, and
the clock slew at TT now fails by 0.5 ps on the hold word clock pin that
stood 0.2 ps under the limit before. The tile's pending rows carry these
figures.
