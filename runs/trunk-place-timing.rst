Trunk: timing after placement
=============================

``make trunk-place-detail`` (``TILE_STAGE=3_place``, ``NUM_CORES=4``) after
the W slice split, read in OpenSTA at SS with placement parasitics and ideal
clocks. The tile is its timing model written from the placed tile, so the
figures are estimates. The flow's report::

   tns max -140816.98
   wns max -351.06

The 585 failing endpoints fall into two groups (endpoints counted by
start and register bus):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
   * - ``u_core_reset/u_sync/q``
     - ``u_status/u_output/*``
     - 135
   * - ``axs_wready``
     - ``u_axi_w/u_group_{0,1,2,6,7,8}/*``
     - 450

The first group is the output stage's direct reset from the west strip's
synchronizer, 780 um in one cycle, which kept ``fout_valid`` falling within
three cycles of ``core_rst_n``. The output stage now has a synchronizer of
its own in the east strip, fed by the raw reset under the reset's
``set_max_delay``, so that path is gone. The placement has not been run
again since.

The second group is the W slice's ready: ``axs_wready`` arrives 675 ps into
the 1,250 ps cycle at the south centre and must reach the enables of the
outer groups, up to 470 um away. The placement's repair left it on long
``BUFx16f`` segments of 80 to 240 ps each::

   675.00  675.00 v input external delay
    57.50  732.50 v axs_wready (in)
    66.28  798.78 v wire4009/Y (BUFx16f_ASAP7_75t_R)
   110.27  909.05 v input683/Y (BUFx12_ASAP7_75t_R)
    80.68  989.73 v u_axi_w/wire4002/Y (BUFx16f_ASAP7_75t_R)
   120.46 1110.19 v u_axi_w/wire4001/Y (BUFx16f_ASAP7_75t_R)
   237.21 1347.41 v u_axi_w/wire4000/Y (BUFx16f_ASAP7_75t_R)
   ...
                 -351.06   slack (VIOLATED)

At about 40 ps per 100 um on buffered upper metal the wire needs about
190 ps and the enable logic about 130 ps, inside the 545 ps left. That is for
the timing repair at the tree and routing stages, with the net on M6 and M7.
``axn_wvalid`` misses by 61 ps on the same kind of path. Not run: the clock
tree, routing and timing with extracted parasitics.
