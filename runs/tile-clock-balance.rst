Tile: skew of the gated groups and a balance after the tree (not adopted)
=========================================================================

The routed tile of the present outline (runs/tile-outline.rst, rebuilt
identically by ``make signoff`` from an empty build folder at commit
7a0b7c2) misses setup at SS by 94.7 ps. Its worst path starts at the skip
add's step select and ends in a requantizer's scale register, and most of
the miss is skew, not logic::

   0.4267 ^ u_skip_add/add_step_q[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)      launch, free tree
   1.2595 ^ u_skip_add/g_unit[2].u_requant/scale_q[2]$_DFF_P_/CLK            capture, gated
   -0.0947   slack (VIOLATED)

The launch register sits 44 ps after the registers' mean of 382.9 ps and
the capturing group 49 ps before it. The tree builder balances each clock
gate's subtree against the free tree with chains of its own delay buffers
(``CTS-0036 inserted 40 delay buffers``, seven of them in front of the free
tree's root), sized on its own delay model. With the sign-off's parasitics
the gated groups' mean arrivals spread from 325.5 to 436.8 ps at SS (-57.3
to +54.0 ps from the mean), and the free tree's registers from 354.0 to
456.2 ps.

Attempts
--------

**Skip add region.** An inclusive region of 158 um around the output stage
for the skip add's 11,916 cells, sized at 40% of their area, took setup
after placement from +0.3 to -148.8 ps and the slew misses from 66 to 454
(``tile_3_place.rpt``). It was dropped at placement.

**Balance after the tree.** A step after the tree measured every gated
group's mean arrival at SS on placement parasitics (clock wires on M5),
put a buffer in front of each early gate one at a time, moved the clock
input of each late gate (and of each late leaf of the free tree) to the
net above it where that brought the group nearer the mean without pushing
another register further out than the worst one, and moved outlying
registers to a nearby leaf of their own group. The clock nets were routed
on M4 and M5 only (``set_routing_layers -clock``), the layers on which the
tree is timed. The same run carried the fanout tree fix below.

On a copy of the routed tile's tree the step took the gated groups from
-40.8 to +53.1 ps of the mean to -15.2 to +33.8 ps, by estimate. Four
registers of conv2's row buffer (``u_conv2/u_rowbuf/addr_q``) stayed 106 ps
late: their leaf hangs behind a wire buffer that the tree builder's own
clock-net repair put on an upper net, which drives eight leaves over a long
wire.

The routed run did not keep the balance:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed tile (7a0b7c2)
     - With the balance, clock tree stage
     - Global route
     - Routed
   * - Setup WNS at SS (ps)
     - -94.7
     - +0.1
     - -18.1
     - -91.5
   * - Setup TNS at SS (ns)
     - -2.72
     - 0
     - -0.10
     - -3.05
   * - Hold WNS at FF (ps)
     - -9.6
     - +7.9
     - -32.7
     - -20.0
   * - Slew misses
     - 119
     - 45
     - 0
     - 114
   * - SRAM lead at FF (ps)
     - 22.9 to 78.8
     - 59.6 to 59.9
     - 52.2 to 81.4
     - 31.0 to 75.5
   * - Gated group means at SS (ps)
     - 325.5 to 436.8
     - 
     - 
     - 357.7 to 452.4
   * - Cells
     - 57,721
     - 54,949
     - 58,785
     - 58,785

The stage figures are the flow's own reports (``tile_4_cts.rpt``,
``tile_5_1_grt.rpt``, ``tile_6_final.rpt``; estimates up to global route,
the flow's extraction after routing). The skew on the worst path fell from
93 to about 40 ps, but the path's data part grew, and the groups moved
apart again after routing by amounts that no single wire setting predicts.
Against the routed arrivals, the estimate with clock wires on M5 read
``u_conv1/g_part[0]`` 42 ps early and ``u_conv1/u_mac_gate`` 10 ps late,
and the platform's mean clock wire or M3 moved every group alike. The hold
repair at global route added 600 buffers and still left -32.7 ps at FF.
Since setup hardly moved and hold at FF got worse, the balance and the
clock layers were not adopted. A balance on extracted parasitics needs a
routed round of its own.

**Fanout trees.** One tree built from repair buffers had its four upper
buffers on one net of the gap buffer, over 254 um of the east strip, and
``tree_buffer_449/A`` saw 0.41 ns of slew at every corner. Upper nodes that
no span of 100 um pairs are now paired over twice the span, and no tree
buffer is among the routed run's 114 slew misses. This change was adopted.

What the routed run shows
-------------------------

The remaining setup misses start at broadcast control registers that the
lanes or the requantizers share. The 132 failing endpoints of the routed
tile (7a0b7c2) start at ``u_conv1/first4`` (35), ``u_handoff/channel_q``
(29), ``u_skip_add/add_step_q`` (20) and a few more, and each such net is
driven through repair chains of about 40 loads a buffer::

   494.5 v u_skip_add/add_step_q[0]$_DFF_P_/QN      28 loads
   565.8 v u_skip_add/wire15558/Y                   43 loads, then 41.6 ps of wire
   674.2 v u_skip_add/load_slew15557/Y              39 loads, then 64.6 ps of wire
   ...
  1181.2 ^ u_skip_add/_9534_/Y (OA21x2)             37.4 fF, 217.8 ps of slew
  1294.2 ^ u_skip_add/g_unit[2].u_requant/shift_q[4]$_DFF_P_/D   378.9 ps of slew

The next change rebuilds those nets as bisection trees
(runs/tile-control-trees.rst).

Not run: a sign-off run of the balanced tile (its figures are the flow's
report after extraction), and the trunk on its views.
