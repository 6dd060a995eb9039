Tile: first placement at full size
==================================

``make tile-place-detail`` placed the 8-lane tile (RTL as committed) on the
99.468 x 356.4 um outline with scan flops swapped in and stitched, clock
gates in, 5% derates and 30 ps of setup uncertainty. Timing below is the func
mode at SS read from ``constraints/tile.sdc`` on the legalized placement with
placement parasitics and ideal clocks.

Three faults were found and fixed on the way.

* Every cell that global placement and repair added (2,973 placement buffers
  and the repair buffers) had its VDD and VSS pins unconnected, because the
  supply rules are applied once in the power step. ``make tile-gp-check``
  failed with "5946 more supply pins unconnected". The stitch hook and the
  repair hook now run ``global_connect``.
* The stitch hook looped for good after global placement. Once a chain had
  taken the flop that the swap had put at another chain's head, that port's
  buffer output had no sink left, and the walk past port buffers stepped from
  the buffer to its own output net forever. The walk now follows sinks only.
  Stitching takes under a second.
* The stitch also removed the output net of any flop whose only load had been
  the provisional scan-out connection (ODB-0440 on ``u_cfg/data_q[9]``). Only
  nets driven by tie cells are removed now.

Synthesis with LVT, SLVT and RVT open to ABC left the flavors to chance. The
same RTL mapped to LVT alone, with repair free to use SLVT, lost 18 ps of
slack and almost all SLVT:

.. list-table::
   :header-rows: 1

   * - Synthesis flavors
     - Cells placed
     - SLVT
     - RVT
     - WNS at SS
     - TNS
   * - LVT, SLVT, RVT
     - 47,786
     - 31.0%
     - 43.8%
     - +31.9 ps
     - 0
   * - LVT alone (adopted)
     - 48,614
     - 0.2%
     - 1.0%
     - +13.4 ps
     - 0

The report of the adopted run::

   standard cells 48614, area 6483.8 um2
     flops 6344, clock gates 45, buffers and inverters 10408
   utilization (cells + macros) / core 52.9%
   cell density outside the macros 29.1%
   slow: setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 12.8 ps, TNS 0.0 ps
   fast: setup WNS 265.6 ps, TNS 0.0 ps, hold WNS -12.3 ps, TNS -204.4 ps

The worst setup paths start at conv1's broadcast activation register
(``u_conv1/activation_q``, 86 ps clock to output, then 190 ps of buffering to
48 loads per lane) and end at a lane's ``product_q`` after 15 levels of the
8x8 multiplier. Next come the requantizers' ``scale_q`` to ``product_q`` in
``u_skip_add`` and ``u_handoff`` (20 to 22 cells) and the skip term
(``u_skip_add/g_unit[*].mult_byte_q`` to ``term_q``). At the ECO period of
888.9 ps the broadcast path would miss by about 24 ps before the tree.

The fast-corner hold misses are the SRAM inputs (50 ps of hold) and are left
to the clock tree step. ``make tile-gp-check`` passes on this placement in
both modes, and ``signoff run signoff/tile.toml --early`` on it passes lock,
placement (taps), exceptions, constrained and sdc.

Not run: clock tree, routing and sign-off timing. A global route of this
placement without a tree (``global_route -allow_congestion``, 533 s) ended
with 16,098 overflows, 13,624 of them on M2, in 10,000 gcells of zero
capacity over the macro columns: about 550 nets join the west and east
strips (the skip FIFO's east write data crosses as 128 wires, not 32), which
is more than the 16 um gap takes. This is open for the routing step.

An attempt to keep conv2, the skip add, the output stage and the skip FIFO's
east bank in the east half by a placement region was not adopted. With
inclusive regions for both halves the placer found no free area for the rest
(GPL-0302, density -5.63); with an east region alone it diverged once
(GPL-0305) and, on the next run, placed but failed legalization (DPL-0036),
with 1,358 nets between the strips after repair against 499 without the
region.
