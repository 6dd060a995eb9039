Trunk: the repair round as the base revision's last stage
=========================================================

The trunk with the north AXI port buffers at their pins
(runs/trunk-axi-inputs.rst, routed on the views of the clean build's routed
tile) missed hold at FF by 49.2 ps on 305 endpoints, hop to hop across a
tile, and setup at SS by 46.0 ps on the AXI inputs, with 145 slew misses.
Its repair round (``make trunk-repair``, the ``repair`` round of
``flow/trunk/eco.tcl``) ran on a copy of that trunk at 6 threads, with the
same tile views, before the repaired tile existed. The round extracted its
parasitics with the flow's rules, since no sign-off run had read that
database.

An edit-only run first showed hold repair taking setup on the ``fout_ready``
inputs from +10.0 to -24.6 ps (193 failing endpoints by estimate), so hold
repair now keeps 20 ps of setup slack and a sizing pass follows it
(runs/eco-rounds.rst). The round then routed the trunk afresh with 0
violations in 73.5 minutes at 15.5 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Edits, estimate
     - Routed
   * - Setup WNS at SS (ps)
     - -46.0
     - -26.2
     - -39.4
   * - Setup TNS at SS (ps), endpoints
     - -1,304.5, 90
     - -114.8, 9
     - -1,177.8, 125
   * - Hold WNS at FF (ps), endpoints
     - -49.2, 305
     - +9.9, 0
     - +0.2, 0
   * - Slew misses
     - 145
     - 50
     - 55
   * - Cells, SLVT
     - 33,715, 0.49%
     - 34,542, 0.74%
     - 34,542, 0.74%

Hold at FF is met. Every setup miss left is on ``fabric_clk``: the north
AXI data inputs into their groups' spare and output registers (-39.4 ps,
``axn_wdata[178]`` into ``u_axi_w/u_group_2``), and ``axn_wvalid`` into the
outer W groups (-31.1 ps); ``core_clk`` meets setup. Sizing cannot mend
either, because both are long crossings on M3 and M5 (runs/trunk-axi-inputs.rst).

The flow's report also finds 136 nets over a tile driven by less than
BUFx4, against the plan's rule, all of them new nets behind the round's
hold buffers (``net3903`` and on): hold repair puts its BUFx2 at the
driver's end of a crossing, so the buffer drives the crossing. Moving those
buffers to the loads' end, or hold buffers of at least BUFx4, was not run.
