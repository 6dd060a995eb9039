Trunk: clock tree
=================

``flow/trunk/clock.tcl`` builds the spine before the tree builder runs. A
``BUFx24`` beside the ``core_clk`` pin drives a riser up the centre channel
to a ``BUFx24`` at mid-height, which drives the spine west and east on M6 to
a ``BUFx24`` two positions out on each side. Each of the nine positions takes
a ``BUFx12f`` tap from the spine where it passes. The tap drives the tile's
clock pin through a ``BUFx24`` beside the pin and the position's registers
through a head buffer, below which the tree builder makes the registers'
tree (``clock_tree_synthesis -clk_nets``). The registers that drive
``fout_*`` and ``fin_ready`` have a head of their own in the end strips,
hung on the spine itself. ``fabric_clk`` gets the tree builder's own tree
from its pin. Clock wires are estimated as M6 (``set_wire_rc -clock -layer
M6``).

The tile's timing model gives its insertion delay as two timing groups on
``core_clk``, ``min_clock_tree_path`` and ``max_clock_tree_path``. The tree
builder reads them for each sink (``TritonCTS::computeInsertionDelay``),
puts every sink with such a delay, and every block, on a macro tree, and
hangs the registers on a second tree behind a ``clkbuf_regs`` buffer that it
delays by the macros' insertion. The flow turns that off
(``-no_insertion_delay``) and balances by measured arrivals instead, in
``flow/trunk/clock_repair.tcl``: every tile pin lands at one time, each
position's registers one tile insertion later, taken as the middle of the
two values, and delay buffers are added on the earlier side of each tap
until every branch is within about 12 ps. The builder would balance only
inside each tap's net, not across the spine. A model written from a tile
without a clock tree gives no insertion at all: the placed tile's view has
0 and 1,333.8 ps at SS, the delay of its unbuffered clock net, so such a
tile is taken as clocked at its pin.

``make trunk-cts`` (``TILE_STAGE=3_place``, ``NUM_CORES=4``), arrivals at SS
from the balance step::

   [INFO FLW-0943] balance round 3: tile pins at 659.2 ps, registers at 659.2 ps, worst step 66.2 ps
   core_clk arrivals at slow, ps, tile insertion 0.0: tile 0 pin 650.9, ... tile 7 pin 665.7,
     position 0 registers 651.7, ... early branch 0 404.9, early branch 8 416.2

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - SS
     - FF
   * - tile clock pins
     - 651 to 692 ps
     - 442 to 474 ps
   * - mean ``core_clk`` register arrival
     - 659 ps
     - 404 ps
   * - ``fout_*`` and ``fin_ready`` registers
     - 410 to 418 ps
     - 276 to 289 ps
   * - mean ``fabric_clk`` register arrival
     - 524 ps
     - 360 ps

Two results stand against the plan. The placed tile's clock pin carries
780 fF of unbuffered net, so its driver alone takes about 300 ps and every
register is padded to match: the 659 ps mean is the view's, and the routed
tile's pin will be one buffer's input. The early branch of the east strip
reaches its registers in 416 ps at SS, above the 350 ps limit, because the
spine from the south centre to the east strip's registers is about 650 um of
buffered wire (seven stages of 35 to 50 ps, with the 5% derate) before the
branch's own two levels. The branch also stands 240 ps ahead of the mean,
outside the 5% window that sign-off's clocks check allows port registers,
and the paths into its registers lose that lead: ``fout_ready`` to the output
stage's 131 data registers and the parser's skid to the ``fin_ready``
register fail by about 210 to 275 ps. With a tile insertion of 250 ps or
more, which the tile's first trees suggest, the mean lands near 550 ps and
the limit and the window cannot both hold. Setting
``TRUNK_FOUT_CLOCK_LIMIT`` and ``TRUNK_FIN_READY_CLOCK_LIMIT`` above the mean
puts the branch at the mean instead.

The balance does not survive global routing. Read with global-route
parasitics (``5_1_grt.odb``, before any repair there), the tile pins spread
from 732 to 878 ps at SS instead of 651 to 692 ps. The east half of the spine
is the cause: its repeater from the tree builder's long-wire repair
(``wire4325``) took 174 ps with its wire, against about 45 ps under the M6
estimate, so every tap east of the centre came about 145 ps late::

   3   77.6   22.7   61.4  610.5 v trunk_clock_spine_4/Y (BUFx24_ASAP7_75t_L)
   2   26.6   38.4  174.1  784.6 v wire4325/Y (BUFx16f_ASAP7_75t_SL)

The skew between neighbouring positions then fails the hops' own paths, for
example ``u_hop_4/bypass`` into ``u_hop_3/u_slice`` by 198 ps. The balance
step has to measure on global-route parasitics (a hook after
``global_route``, with incremental routing of the delay buffers) or the spine
nets must be held to M6 and M7; neither is in the flow yet.

Not checked: the tree on the routed tile's views (``TILE_STAGE=6_final``),
and clock slew at typical.
