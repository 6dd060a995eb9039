Trunk: the W slice's ready and valid across the die
===================================================

After the reset fix the trunk's placement still failed on ``fabric_clk``.
``make trunk-place-detail`` (``TILE_STAGE=3_place``, ``NUM_CORES=4``, LVT
mapping and scan flops) read in OpenSTA at SS with placement parasitics::

   slow: setup WNS -396.8 ps, TNS -139419.4 ps
   -396.8  10  axs_wready -> u_axi_w/u_group_0/out_data[36]$_DFFE_PP_/D
   -379.7  10  u_status/u_output/skid_data[2]$_DFFE_PP_/QN -> scan_out[8]

``axs_wready`` arrives 675 ps into the 1,250 ps cycle at the south centre and
enables the 72 payload registers of every W group, up to 460 um away. Repair
had left it on a tree of long ``BUFx16f`` segments with slews up to 389 ps,
and each group's registers stood anywhere along the 356 um of their channel,
so the enable itself spread over the channel's height::

   389.1  129.2 1237.8 v u_axi_w/wire3002/A (BUFx16f_ASAP7_75t_R)
     6   30.0   39.9  108.5 1346.3 v u_axi_w/wire3002/Y (BUFx16f_ASAP7_75t_R)

The fix is in ``flow/trunk/guides.tcl``. Each position has a second region,
the lowest 50 um of its channel or strip (``TRUNK_AXI_HEIGHT``), which holds
its W group, the south port buffers of its lane and, at the centre, the AW
slice. ``axs_wready`` and ``axn_wvalid`` each get a chain of ``BUFx12f``
repeaters along that band, one a position, and ``axn_wvalid`` comes down the
centre channel through two more. The repeaters and the two port buffers are
held in place during global placement only, because the placer would
otherwise bunch them anywhere along their line.

The scan outputs failed too: the RTL ties each ``scan_out`` low through a
buffer of its own, the chain's last flop took that buffer's input, and the
buffer, in no region, stood hundreds of microns from the pin. The scan swap
now removes those buffers and the tie.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst path
   * - W groups over the whole channel
     - -396.8
     - -139,419
     - 605
     - ``axs_wready`` to group 0
   * - W groups in the south band
     - -370.1
     - -55,366
     - 455
     - ``scan_out`` (-370), ``axn_wvalid`` (-350), ``axs_wready`` (-207)
   * - with repeater chains, tie buffers gone
     - -211.9
     - -3,407
     - 104
     - ``axn_wvalid`` to group 0 and 8 control
   * - repeaters held in place, ``BUFx12f`` port buffers
     - -132.1
     - -1,661
     - 72
     - ``axn_wvalid`` (-132), ``axs_wready`` (-15)

What is left is ``axn_wvalid`` from the north centre to the control
registers (``spare_valid``, ``in_ready``, ``out_valid``) of the outer groups,
810 um of Manhattan wire in eight repeater stages of about 80 ps each under
the placement estimate of 32 ohm/um. On M6 and M7 (12 ohm/um) a stage takes
about 57 ps, which leaves about 10 ps to find at global route. All figures
rest on the placed tile's abstract and are estimates.
