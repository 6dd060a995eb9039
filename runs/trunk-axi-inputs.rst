Trunk: the north AXI inputs' port buffers at their pins
=======================================================

The trunk of the clean build (runs/signoff-clean.rst), on the routed tile's
views, missed setup on ``fabric_clk`` by 96.4 ps after routing, on the
input path of ``axn_wdata[159]`` into its W group's spare register in the
south band. The recorded trunk (runs/trunk-outline.rst) missed the same
path by 82.5 ps, and its 69 slew misses stood on the same buffers::

   0.6750    1.2494 v input external delay
     37.4946 0.0847 0.1673 1.4167 v axn_wdata[159] (in)
     15.8611 0.0911 0.1135 1.5302 v input145/Y (BUFx2_ASAP7_75t_L)

The port buffer (``buffer_ports``, a BUFx2) joins the region of its pin's
position, which runs the full height of the die, and global placement drew
it towards its loads in the south band: 37 fF of wire hung on the port,
whose driving cell is the specification's BUFx4, and 16 fF on the BUFx2.
The input delay of 675 ps leaves about 545 ps for a path that crosses the
whole die height.

Each north AXI input's port buffer now becomes a BUFx6f
(``TRUNK_AXI_INPUT_BUFFER``) and is held at its pin through global
placement (``flow/trunk/guides.tcl``), as the ``axn_wvalid`` buffer already
was; legalization places it beside the pin. The run restarts the clean
build's trunk at placement on the same synthesis, floorplan and tile views
(``make trunk-restart-place`` and the later restart targets).

.. list-table::
   :header-rows: 1

   * - Worst north AXI data input (setup at SS, ps)
     - Clean build
     - Buffers at the pins
   * - Placement (ideal clocks)
     - not in the 25 worst
     - not in the 25 worst
   * - Global route
     - +16.7 (``axn_awaddr[16]``)
     - +41.3 (``axn_awaddr[15]``)
   * - Routed
     - -96.4 (``axn_wdata[159]``)
     - -46.0 (``axn_wstrb[29]``)

After routing, the flow's report on the trunk with the buffers at the pins
reads setup -46.0 ps at SS (90 endpoints, TNS -1.30 ns) against -96.4 ps
(125, -2.31 ns) in the clean build, hold -49.2 ps at FF against -41.1 ps,
and 0 router violations. Those are the flow's extraction, not a sign-off
run. The port now sees 1.3 fF and 2.8 ps, but the crossing itself still
reads far slower than global routing estimated it: the repair's repeaters
stand about 170 um apart, and each wire after them takes 77 to 116 ps with
up to 354 ps of slew at the register's input gate::

   1247.9 v axn_wstrb[29] (in)                                  1.3 fF
   1270.7 v input614/Y (BUFx6f_ASAP7_75t_L)                    11.5 fF
   1350.0 v u_axi_w/u_group_3/wire1891/Y (BUFx16f_ASAP7_75t_R)  37.5 fF, then 77.2 ps of wire
   1507.2 v u_axi_w/u_group_3/wire1890/Y (BUFx16f_ASAP7_75t_R)  33.8 fF, then 116.5 ps of wire
   1699.5 v u_axi_w/u_group_3/_0823_/Y (OR2x2_ASAP7_75t_L)      input slew 353.6 ps
   -46.0 slack (VIOLATED)

The next step is closer repeaters or the upper layers for these nets, so
that the routed crossing matches its estimate; that was not run.

The remaining ``fabric_clk`` miss is ``axn_wvalid`` into the outer W
groups (-64.4 ps at global route, -82.2 ps routed in the clean build), a
path of 11 cells over about 770 um from the centre of the north edge to the
end strips, which the port buffer change does not touch.

Layers and parasitics of the crossing
-------------------------------------

The routed trunk of this run was read with OpenDB for the layers of each
crossing segment, and its SPEF for their extracted resistance and
capacitance. The two long segments of ``axn_wstrb[29]`` run in the channel
between ``u_tile_2`` and ``u_tile_3``, one on M5 and one on M3, and the
valid's descent from the north edge runs on M3 and M5 too, while the
valid's arms along the AXI band run on M6:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Routed length by layer (um)
     - Extracted R (ohm)
     - Extracted C (fF)
   * - ``u_axi_w/u_group_3/net1874`` (``wire1891``)
     - M5 142.0
     - 2,839
     - about 30
   * - ``u_axi_w/u_group_3/net1873`` (``wire1890``)
     - M3 152.7
     - 4,953
     - about 30
   * - ``net656`` (``axn_wvalid`` port buffer)
     - M3 129.5
     - 3,203
     - 
   * - ``axn_wvalid_down_1_net``
     - M3 61.2, M5 68.0
     - 3,390
     - 

Summed over the 4,127 signal nets longer than 40 um, the extraction
against the platform's layer figures (``setRC.tcl``), which the flow's
estimates use, reads:

.. list-table::
   :header-rows: 1

   * - Main layer
     - Nets
     - Length (um)
     - C extracted / estimated
     - R extracted / estimated
   * - M3
     - 1,432
     - 177,409
     - 0.85
     - 0.89
   * - M5
     - 364
     - 52,176
     - 0.92
     - 1.03
   * - M6
     - 725
     - 75,033
     - 0.82
     - 1.12
   * - M7
     - 92
     - 13,192
     - 1.19
     - 1.09
   * - mixed
     - 1,502
     - 215,107
     - 0.95
     - 1.08

So the estimate does not understate the wires: the crossing is slow because
its segments lie on M3 and M5 at 140 to 155 um a segment, which the repair
at placement accepts and which leave no margin once the fabric clock's
arrivals after routing are known. The probe scripts were run from a scratch
folder and are not part of the flow.

A global route with ``-critical_nets_percentage 10`` was tried on the same
placement and tree (the flow's own report at global route: setup -64.4 ps
on ``axn_wvalid``, the AXI data inputs no longer among the worst). Its
guides for the segments above were identical to the clean build's, layer
for layer, because the option orders nets in the congestion iterations and
this trunk has no congestion to resolve. The run was stopped before
detailed routing and the option was not kept. The global router has no
per-net layer range for signal nets (only non-leaf clock nets take the
clock layers), so moving the crossings to M7 needs either repeaters placed
for M3 and M5 spans of about 70 um or a different plan for the slices;
neither was run.
