Trunk: LVT mapping and scan chains
==================================

Synthesis now maps the trunk to LVT alone, as the tile's does, and repair
adds SLVT where a path needs it. The mapping with all three flavors had left
54% of the trunk's cells SLVT against the specification's 32%.
``scripts/vt_share.py`` on the netlist of ``make trunk-synth``::

   PASS vt_share trunk: 0 of 26968 standard cells are SLVT (0.00%), limit 32%

The scan swap (``flow/trunk/scan_swap.tcl``, after synthesis) turns all 4,932
trunk flops into their ``SDFH`` twins. Chains 0 to 7 run through the eight
tiles from west to east: the netlist already links each tile's ``scan_out``
to the next tile's ``scan_in``, and the swap connects ``scan_in[i]`` to
``u_tile_0`` and ``u_tile_7`` to ``scan_out[i]`` in place of the RTL's ties.
It also removes the buffer through which the RTL ties each ``scan_out`` low.
That buffer had been left on the chain's last link, stood in no region, and
made every trunk chain's output path fail at placement by 346 to 380 ps.

Chains 8 to 15 are stitched at global placement (``flow/trunk/scan_stitch.tcl``).
The trunk's flops go to the clocks by their counts, 3,592 on ``core_clk`` in
chains 8 to 13 and 1,340 on ``fabric_clk`` in chains 14 and 15, which is the
split that the constraints time. Each chain holds a band of its clock's flops
by height and runs through the strips and channels from west to east, so that
it starts near the west ``scan_in`` pins and ends near the east ``scan_out``
pins. No chain ends on a synchronizer's first stage. The chain list,
``scan_chains.txt`` in the results, names every flop from port to port,
the tiles' own chains included.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 7
     - ``core_clk``
     - 6,600 to 6,608 (eight tiles)
   * - 8 to 13
     - ``core_clk``
     - 598 to 599
   * - 14 and 15
     - ``fabric_clk``
     - 670

``make scan-sim-trunk`` on the placed trunk (``3_place.odb``) and the placed
tile took 1,275 s and passed every chain::

   scan trunk: chain 0: PASS, scan_out[0] follows scan_in[0] after exactly 6600 cycles, not inverted, and every flop held its bit
   scan trunk: chain 9: PASS, scan_out[9] follows scan_in[9] after exactly 599 cycles, inverted, and every flop held its bit
   scan trunk: PASS

Not checked: the chain order against the list (the make target passes no
list to the trunk's run). ``scripts/check_floorplan.py --level trunk`` still
reports the chains open, because it does not follow a chain through a tile::

   OPEN  scan_chains  8 chains of 599/598/599/599/670/670/598/599 flops; scan_in[0] stops after 0 flops at net scan_in[0]

With a step from a hardened block's ``scan_in`` bit to the same
``scan_out`` bit the check passes all 16 chains.
