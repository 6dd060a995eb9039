Trunk synthesis
===============

``make trunk-synth`` with ``NUM_CORES=4``, the trunk's RTL with ``npu_tile``
as a black box, SS Liberty (``CORNER = WC``), LVT, SLVT and RVT. Timing was
read from the Yosys netlist in OpenSTA at SS with ``constraints/trunk.sdc`` in
mode ``func`` and ideal wires, so the slack is a floor for what placement
will see, not a result.

Black box
---------

The front end elaborates the body of a black box too. ``npu_tile`` names
``fakeram_256x128`` through its SRAM wrapper, so the first run stopped::

   rtl/npu_sram_256x128.sv:10:3: error: unknown module 'fakeram_256x128'

The macro's Liberty view is now read by synthesis only (``ADDITIONAL_LIBS``).
The OpenROAD stages read neither it nor the tile's internals.

Frame counter
-------------

The stock adder map builds the status word's 32-bit frame counter from a
chain of ``HAxp5`` half adders, which the platform also bars from placement::

   Startpoint: u_status/frame_number[0]$_SDFFE_PN0P_
   Endpoint: u_status/frame_number[28]$_SDFFE_PN0P_
   ...  16.9  171.9 v u_status/_1359_/CON (HAxp5_ASAP7_75t_L)
                             -71.6   slack (VIOLATED)

With ``ADDER_MAP_FILE`` empty, ABC maps the increment itself and the worst
``core_clk`` path is a ``fin_data`` input to the input skid buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock adder map
     - No adder map
   * - worst ``core_clk`` setup slack at SS, ideal wires
     - -71.6 ps (frame counter)
     - +279.4 ps (``fin_data`` to ``u_parser/u_input``)
   * - worst ``fabric_clk`` setup slack
     - +386.8 ps
     - +386.8 ps
   * - cells, trunk only
     - 25,304
     - 25,278

Size
----

The netlist holds 25,278 cells, of which 4,906 are flops (``DFFHQNx1``) and
about 1,900 buffers from ABC. That is 2.1 times the plan's estimate of 12,000
and under 1.5 times the locked 24,000. The stream slices cost about 1,295
cells each (262 flops and about eight gates a bit for the two-entry
multiplexing, since the kit has no enable flop), and the W slice 4,885.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``npu_skid`` (131 bits), each of 11
     - 1,295
   * - ``npu_axi_slice`` W (577 bits)
     - 4,885
   * - ``npu_axi_slice`` AW (77 bits)
     - 661
   * - ``npu_hop`` without its slice, each of 8
     - 419 to 423
   * - ``npu_parser`` without its skid
     - 716
   * - ``npu_status`` without its skid
     - 798
   * - ``npu_frame_seq``
     - 591

Not checked
-----------

No hold, no wire load and no scan: the trunk's chains are not inserted yet,
and the flops are still plain ``DFFHQN`` (``DFFHQx4`` is barred so that each
has a scan twin).
