Integration Notes
=================

``npu_trunk`` is delivered as a hard macro with its eight tiles inside, at
832.48 x 417.22 um, routed in M1 to M7 with its supply pins on M7. It has two
clocks, ``core_clk`` for the feature streams and ``fabric_clk`` for the AXI4
write pass-through, two asynchronous resets, and 16 scan chains. The port
list, the packet format, the registers and the status word are specified in
the Interface chapter. The floorplan and clocking behind these notes are given
in the Specification.

Views
-----

Both revisions are delivered, the base at 1.08 GHz and the ECO revision at
1.125 GHz. ``make views`` writes the hand-off views of both levels of both
revisions below ``build/views/REVISION/LEVEL`` (``base`` or ``eco``,
``tile`` or ``trunk``), and ``make views-base`` or ``make views-eco`` one
revision. The views are built, never committed. Each set is written from the
level's final database (the base's repair round, or the ECO revision's last
round) and from the sign-off run of that database, so ``make signoff`` runs
first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content and use
   * - GDS
     - ``npu_tile.gds``, ``npu_trunk.gds``
     - the layout for tape-out; the trunk's includes its eight tiles and 64
       SRAMs
   * - LEF
     - ``npu_tile.lef``, ``npu_trunk.lef``
     - abstract for placement at the level above: outline, signal pins,
       supply pins (M5 straps in the tile, M7 straps in the trunk) and
       obstructions on every routing layer of the level
   * - Liberty
     - ``npu_tile_slow.lib``, ``_typical``, ``_fast`` and the same for the
       trunk
     - timing models at SS, TT and FF for timing at the level above, each
       written by a timer run with one corner loaded, from the level's
       constraints without the port driving cell, with the tree propagated,
       and with the derates moved into each input's setup and hold
       constraint by a second run; the trunk's are written on the tile's
       views of the same revision
   * - Netlist
     - ``npu_tile.v``, ``npu_trunk.v``
     - the final Verilog netlist with scan, for gate-level simulation and
       equivalence
   * - SPEF
     - ``npu_tile_SS.spef``, ``_TT``, ``_FF`` and the same for the trunk
     - the sign-off run's extracted parasitics at each corner
   * - SDC
     - ``npu_tile_func.sdc``, ``npu_tile_shift.sdc`` and the same for the
       trunk
     - each mode's constraints as plain SDC, written by the timer from
       ``constraints/`` with the mode and, for the ECO revision, the 888.9
       ps period applied

Writing each Liberty view in its own timer run keeps the fast view at the
fast clock to output, and leaving out the driving cell keeps the driver's
delay out of the arcs. The timer writes a model without the constraints'
5% derates. A level above derates a view's delay arcs as its own cells,
but an input's setup or hold constraint is the difference between the
block's data and clock paths, which it cannot derate apart, so
``flow/lib/abstract_ocv.tcl`` moves each such constraint by the difference
between the worst slack from that input with and without the derates (up
to 35 ps on the tile at SS, runs/view-derates.rst). The ECO scripts that lead from the base to the ECO
revision are ``flow/lib/eco_round.tcl`` with ``flow/tile/eco.tcl`` and
``flow/trunk/eco.tcl`` (``make tile-eco``, ``make trunk-eco``).

The trunk's flow was built on views of the rebuilt tile without the
derates (``build/trunk/tile``, view rules of commit 8918f8a), which the
frozen base keeps. The base trunk's sign-off reads views of the same tile
with the derates (``build/trunk/tile_signoff``), and the trunk's ECO round
and the ECO trunk's sign-off those of the ECO tile after its fourth round
(``build/trunk/tile_eco``), all written with the view rules of commit
60cf80e, one corner a session.

The hand-off views of the base revision were built with the rules of
``make views`` at commit d2e476d, on the rebuilt layouts and their sign-off
runs (the tile's from the checkout at commit 71d713c, the trunk's from
commit 60cf80e). Those of the ECO revision were built with the same rules
at commit 4c33f85, on the layouts of the ECO rounds of commit 3cad68d and
their sign-off runs (runs/rebuild.rst, runs/view-derates.rst,
runs/eco-held-wires.rst). The ECO tile misses 888.9 ps by 7.3 ps at SS, so
the ECO revision's views describe a layout that is not signed off.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Clock
     - Layer and pitch
   * - west, mid-height
     - ``fin_*``, ``core_rst_n``, ``scan_en``, ``scan_in[15:0]``
     - ``core_clk``
     - M4, 0.192 um
   * - east, mid-height
     - ``fout_*``, ``scan_out[15:0]``
     - ``core_clk``
     - M4, 0.192 um
   * - north
     - ``axn_*`` in nine groups, ``fabric_clk`` and ``fabric_rst_n`` at the
       centre
     - ``fabric_clk``
     - M5, 0.144 um
   * - south
     - ``axs_*`` in the same nine groups, ``core_clk`` at the centre
     - ``fabric_clk``
     - M5, 0.144 um

The AXI groups stand over the channels and end strips, each over its own slice
registers, as the Specification, section Trunk floorplan, lists them. The
chip's image processor connects to the north groups and the memory controller
to the south groups in the same order.

The port budgets are those of the Specification, section Trunk port budgets,
counted from the mean clock arrival at the trunk's registers. Every register
behind ``fin_*`` and ``fout_*`` is on the trunk's tree at that mean, which
lies about one trunk insertion delay after the edge at the ``core_clk`` pin
(budgeted at 1,000 ps at SS). The chip's tree must clock its registers on the
other side of these ports with the same insertion, in the way the trunk's tree
is balanced against the tile's, so that the budgets hold as stated. The
figures below were read on the trunk that ``make signoff`` built from an
empty build folder at commit 7a0b7c2, on the views of the routed tile of
the present outline, with extracted parasitics, in its flow's final report
(run record of that clean build).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean register arrival, SS
     - Latest register, SS
     - Mean register arrival, FF
     - Latest register, FF
   * - ``core_clk``
     - 838.4 ps
     - 916.5 ps
     - 549.8 ps
     - 610.4 ps
   * - ``fabric_clk``
     - 531.4 ps
     - 597.6 ps
     - 382.2 ps
     - 451.5 ps

With 5% early and late derates on the clock paths, the trunk's side of each
port loses about 5% of its insertion beyond the common point of the two
trees, about 42 ps at SS for ``core_clk``, and the chip's side loses the same
on its own tree.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Requirement
   * - ``core_clk``
     - feature streams, every tile
     - 925.9 ps in the base revision, 888.9 ps in the ECO revision
   * - ``fabric_clk``
     - AXI AW and W slices
     - 1250 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - core reset, asynchronous, active low
     - low for at least 32 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - fabric reset, asynchronous, active low
     - low for at least 8 ``fabric_clk`` cycles

Each reset passes a two-flop synchronizer in its own domain and is independent
of the other. A core reset leaves the AXI slices running, and a fabric reset
leaves the trunk running. Either clock may be stopped while the other domain
runs. Neither clears an SRAM. The Interface chapter,
section Resets, gives what each reset clears and when the ports accept
transfers again. Both clock pins carry the 10 ns shift clock while ``scan_en``
is high.

Configuration after reset
-------------------------

The trunk leaves reset with every tile bypassed and the geometry at 240 x 256,
and it then passes frames of that size unchanged. The parameter registers of
every tile are zero after a core reset. Software brings the chain up with
configuration packets on ``fin_*`` between frames, in this order:

#. ``WIDTH`` and ``HEIGHT`` of the trunk (dest 8, target 0), if the frame
   size is not 240 x 256.
#. After power-up only, the weights, words 0 to 143 of conv1 and of conv2 in
   every active tile. They survive a core reset.
#. Words 144 to 149 of conv1 and of conv2 in every active tile: biases,
   scales, shifts and conv2's skip multipliers. These must be written after
   every core reset.
#. The tile registers ``CTRL`` and ``SKIP`` of every active tile, with
   ``skip_offset`` = 2W + 3 for the frame width W and the block's
   ``skip_shift``.
#. ``BYPASS``, clearing the bits of the active tiles, last.

Dest 15 writes every tile at once where their contents agree. A packet waits
at its header until the chain has drained, which with eight active tiles at W
= 240 takes about 1.03 ms at 1.08 GHz, so configuration belongs to bring-up
and mode changes rather than to every frame. A packet for a tile inside a
frame is dropped and flagged, and a packet for the trunk inside a frame closes
that frame. A change of W needs a new ``skip_offset`` in every active tile
before the next frame.

AXI pass-through
----------------

The AW channel (77 payload bits) and the W channel (577 payload bits) each
pass one full register slice on ``fabric_clk``, with registered ``valid``,
``ready`` and payload. Every transfer on ``axn_*`` appears once on ``axs_*``,
in order and unchanged, at least one cycle later, and the slices take one
transfer a cycle while ``axs_*ready`` stays high. They touch no trunk logic,
and the core reset does not reach them. The budgets at the pins are 675 ps of
input delay and 625 ps of output delay.

A fabric reset drops the transfers held in the slices and withdraws
``axs_*valid`` without a handshake, while AXI has one reset for both ends of
a channel and holds a raised valid until its handshake. ``fabric_rst_n`` is
therefore the AXI reset of both channels. The image processor and the memory
controller are reset with it, or it is applied only while both channels are
idle.

Power
-----

The trunk's supply pins are its M7 straps, ``VDD`` and ``VSS``. Inside, its M6
and M7 straps join the tiles' M5 straps, and the tiles' M1 and M2 rails. The
chip's grid joins the trunk from M8 over the M7 straps along their whole
length, with vias at a cut pitch that the design rules accept between M7 and
M8.

The specification's limit of 3% static drop per rail is shared as 1.0% in the
tile and 2.0% in the trunk, measured from the trunk's M7 pins at TT with 3 mW
for each of the 64 SRAMs. The chip's grid above M7 and its bumps are outside
that share, so the chip must allow for the trunk's 3% within its own drop
budget.

Status
------

After each frame's last pixel the trunk sends one status word on ``fout_*``
with ``fout_packet`` set. It reports the frame number, counted from 0 after
each core reset, the frame's W and H, and eight flags. ``LINE_SHORT``,
``LINE_LONG``, ``FRAME_SHORT`` and ``FRAME_LONG`` report a source whose
sideband disagreed with the configured geometry. ``PACKET_DROPPED``,
``PACKET_BAD`` and ``GEOMETRY_BAD`` report packets that were dropped,
malformed or refused, and ``CLOSED`` a frame closed by a packet for the trunk.
Each status word reports exactly the events of its own frame. The bit
positions are given in the Interface chapter, section Status word.
