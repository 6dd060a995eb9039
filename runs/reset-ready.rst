Ready at the edge that clears a stage
=====================================

The AXI slices and the parser's input stage took a transfer at the edge at
which their synchronized reset cleared them, so the transfer was lost while
the port had accepted it. The trunk's RTL was changed, and a bench test now
holds every port to the rule that no transfer is taken while the logic
behind it is in reset.

Cause
-----

``npu_axi_slice`` (the AW slice and each of the nine W groups) and
``npu_skid`` (the parser's input stage behind ``fin_ready``) drive ``ready``
from a register that the synchronized reset clears. The synchronizer's
output is low after edge 2 of the port's clock after the fall, and the
stage is cleared at edge 3. The ready register was still high in the cycle
before edge 3, so a transfer offered there completed at edge 3 and was
cleared with the stage. With the image processor offering in every cycle
and not reset with ``fabric_rst_n``, each fabric reset lost about one AW
and one W transfer that ``axn_*`` had taken. The earlier bench stopped its
AXI sources during a fabric reset and counted transfers lost at a reset as
allowed, so it never saw the loss.

Mend
----

The slice and the parser now drive ``ready`` as the ready register ANDed
with the stage's own synchronized reset (``rtl/npu_axi_slice.sv``, and
``fin_ready`` in ``rtl/npu_parser.sv``). Both reset terms are register
outputs in the trunk, so the ports stay driven from registers through one
gate. ``npu_skid`` itself is unchanged, because it is also the tile's input
and output stage. The tile's reset is a synchronous input, so a gated
``tin_ready`` would be a path from the ``rst_n`` pin to the ``tin_ready``
pin across a hardened tile. In the trunk the slice that drives a tile's
``tin_*`` is reset one cycle before the tile, so no word reaches a tile at
its first reset edge. The Interface states that behaviour at the tile's
ports. The tile's RTL, layout and figures are therefore unchanged.

The trunk flow's placement guides find the W groups' handshake registers
by name. The first CI run on the change stopped at global placement::

   [ERROR FLW-0953] expected 27 W handshake registers, found 18

because the ready register is now ``ready_reg``. ``flow/trunk/guides.tcl``
matches the new name, and the trunk then reaches global placement with the
state at the centre as before (``W handshake state: 121 cells at the centre,
19 gates copied``).

Test
----

The trunk's bench has a new run, ``+test=reset_traffic``. The fin source
and both AXI sources offer in every cycle through each reset and are not
reset, and ``axs_*ready`` stays high. Nine fabric resets fall 10 to 1240 ps
after a ``fabric_clk`` edge, seven core resets 10 to 916 ps after a
``core_clk`` edge, and two resets of both at once, all at the minimum
length. Every transfer that ``axn_*`` takes must leave on ``axs_*`` once and
in order, and the handshakes at the ports are checked against the windows
below.

On the RTL before the change (commit f845135), ``signoff run
signoff/trunk.toml --only lock,design,bench`` failed the run with 53
misses::

   reset miss: axn AW transfer 39, taken at fabric_clk edge 3 after fall 18 of fabric_rst_n, is lost: axs AW gave transfer 40 in its place
   reset miss: axn W transfer 39, taken at fabric_clk edge 3 after fall 18 of fabric_rst_n, is lost: axs W gave transfer 40 in its place
   reset miss: fin transfer 354 taken at core_clk edge 3 after fall 9 of core_rst_n, where fin_ready must be low
   reset_traffic: 11 fabric and 9 core resets, 614 AW and 614 W transfers left in order, 11 AW and 11 W lost, ...
   BENCH FAIL 53 misses around resets, listed above

On the changed RTL the whole bench passes (``PASS bench``), and the run
reads::

   reset_traffic: 11 fabric and 9 core resets, 602 AW and 602 W transfers left in order, 0 AW and 0 W lost, fin_ready, axn_awready and axn_wready high up to edge 2 after the fall in 9, 11 and 11 of them

Windows measured on the changed RTL, counting rising edges of the port's own
clock after the fall or the rise, the same at every phase tried:

.. list-table::
   :header-rows: 1

   * - Reset
     - Last transfer
     - Ready low
     - First transfer after the rise
   * - ``fabric_rst_n`` (``axn_awready``, ``axn_wready``)
     - edge 2 after the fall
     - from edge 3 after the fall to edge 3 after the rise
     - edge 4
   * - ``core_rst_n`` (``fin_ready``)
     - edge 2 after the fall
     - from edge 3 after the fall to edge 15 after the rise
     - edge 16

Not covered
-----------

- In zero-delay simulation the synchronizer's first flop always catches the
  fall at edge 1. A fall close to that edge can be caught one edge later in
  silicon, which moves every window by one edge. The change holds there too,
  since ``ready`` uses the same synchronized reset, but no run produces the
  case.
- The window checks run in the new run only, not in the random resets of
  the ``resets`` run.
- The fin words during the core resets are pixels outside any frame, which
  the sequencer drops. A frame in progress through a core reset with a
  source offering in every cycle is not covered.
- Gate-level simulation of the new run is part of the trunk's sign-off on
  the layouts of the changed RTL (``gatesim``, synthesized and final
  netlists of both revisions, runs/rebuild.rst). In each of its four runs
  on each netlist (``ones`` and three seeds) it reports 623 AW and 623 W
  transfers in order and none lost. It runs without cell delays.
