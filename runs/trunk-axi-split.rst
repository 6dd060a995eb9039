Trunk: W slice split into nine groups
=====================================

The global-route probe of the first trunk placement (see the placement
record) overflowed by 355,434, nearly all of it horizontal over the tiles,
where M6 is the trunk's only horizontal layer. 35,500 of the 39,600 net
entries in the congestion report belonged to the W register slice, whose
three shared enables ran from its handshake registers at the die centre to
all 1,154 payload flops in the nine positions.

Each of the nine W payload groups now has its own copy of the handshake
state (``u_axi_w/u_group_0`` to ``u_group_8``, each an ``npu_axi_slice``
with ``keep_hierarchy``), and ``flow/trunk/guides.tcl`` puts each copy in
its group's position. Only ``axn_wvalid`` and ``axs_wready`` are broadcast.
``axn_wready`` and ``axs_wvalid`` come from the centre copy, and an assertion
holds every copy in step with it. The trunk bench passes all ten runs, plain
and from random starts.

The probe is the same in both runs: ``global_route -allow_congestion`` with
three extra iterations on ``3_place.odb`` of ``make trunk-place-detail``
(``TILE_STAGE=3_place``, ``NUM_CORES=4``), the clocks routed as signals.

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow, one W handshake
     - Overflow, nine copies
   * - M2
     - 186,160
     - 525
   * - M4
     - 94,096
     - 347
   * - M6
     - 75,178
     - 743
   * - Total
     - 355,434
     - 1,615

The first run's tile abstract came from the tile's floorplan and the second
one's from the placed tile of the same outline, so both rest on abstracts
and are estimates. The remaining overflow lies in a band about 5 um high at
mid-height, where the configuration bus (``bus_addr``, ``bus_data``) and the
tile handshakes (``tile_in_valid``, ``tile_in_ready``) meet the tiles' pins
on both edges. Spreading the tiles' pins along their edges is the next step,
at the routing stage. Not run: trunk timing after placement, and routing.
