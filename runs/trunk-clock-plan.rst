Trunk clock tree plan figures
=============================

These figures come from OpenSTA on the kit's SS Liberty (0.63 V, 100 C) with
the 5% late derate, on small netlists of the cells named, with the wire as a
lumped load and its RC from the platform's layer figures. They are estimates
for the plan, not a clock tree run.

Early branch
------------

A port register (``SDFHx1_ASAP7_75t_L``, with a 30 ps clock slew) drives the
port buffer (``BUFx2_ASAP7_75t_L``), which drives the 4 fF port load and about
30 um of M4 (5.7 fF)::

   30.0    0.0    0.0 ^ u_sdf2/CLK (SDFHx1_ASAP7_75t_L)
   20.5   60.9   60.9 ^ u_sdf2/QN (SDFHx1_ASAP7_75t_L)
   60.3   47.7  108.7 ^ u_out2/Y (BUFx2_ASAP7_75t_L)

The outside logic sees the clock at the ``core_clk`` pin, so the register's
insertion delay counts in full against the output delay at 888.9 ps.

.. list-table::
   :header-rows: 1

   * - Output
     - Left after output delay and 30 ps uncertainty
     - Clock to output and port buffer
     - Maximum insertion at SS
   * - ``fout_*`` (45%)
     - 0.55 x 888.9 - 30 = 458.9 ps
     - 108.7 ps
     - 350.2 ps
   * - ``fin_ready`` (40%)
     - 0.60 x 888.9 - 30 = 503.3 ps
     - 108.7 ps
     - 394.6 ps

A ``DFFHQNx1_ASAP7_75t_L`` in place of the scan flop gives 2 ps less clock to
output. A ``BUFx4`` port buffer gives the same delay with half the output slew.

Spine
-----

One stage of the spine, a ``BUFx16f_ASAP7_75t_L`` driving 101.6 um of
minimum-width M6 (one tile and one channel: 17.9 fF, 1.2 kOhm) into the next
buffer, takes 32.5 ps in the cell and about 13.5 ps in the wire, 46 ps a
stage. A ``BUFx24_ASAP7_75t_L`` driving two channels (203 um at double width,
40.6 fF, about 1.2 kOhm) takes 47.0 ps in the cell and about 27 ps in the
wire, 37 ps a channel.

From the south pin the clock rises 186 um in the centre channel (one stage of
about 68 ps at double width, after about 20 ps in the pin's buffer) and then
runs 406 um to each end strip. The farthest taps, in the end strips (the west
one with ``u_tile_0``'s clock pin), are reached after about
20 + 68 + 4 x 37 = 236 ps, and every tap is padded to that.

The trunk's hop registers balance against the tile's own insertion T, as the
tile's timing model gives it, so the trunk's mean latency is about 236 ps + T.
The early branch must stand within 5% of the period (44 ps) of that mean, and
under 350.2 ps, which holds only for T up to about 350 + 44 - 236 = 158 ps.
With the plan's expected 363 ps at the tile registers (T about 127 ps) the
branch lands between 319 and 350 ps. A tile tree of more than about 160 ps
leaves the early branch and the clocks check's window apart.

Not checked
-----------

The tile's insertion T has not been measured, since the tile has no clock
tree yet, and no trunk clock tree has been built. The spine's wire is a lumped
estimate without coupling or the tree's non-default rule.
