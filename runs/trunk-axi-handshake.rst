Trunk: the W handshake state at the centre and repeaters under the AXI inputs
==============================================================================

The repaired trunk's sign-off run (runs/trunk-repair.rst) missed setup on
``fabric_clk`` by 36.5 ps at SS, on the north AXI data inputs into their W
groups and on ``axn_wvalid`` into the outer groups. The trunk was rebuilt
from synthesis on the views of the signed-off tile (runs/tile-repair.rst),
with the block abstract that obstructs the whole die on the routing layers,
and three placements were judged after the clock tree before one was
routed.

The valid
---------

``axn_wvalid`` reaches only the handshake registers of the nine W groups
(``out_valid``, ``spare_valid`` and ``in_ready``, three a group), and those
stood with their lanes. From the centre of the north edge to the end strips
the valid crossed about 770 um in ten cells, and after the tree it read::

   slack  cells  start -> end
  -130.6  10     axn_wvalid -> u_axi_w/u_group_0/spare_valid$_SDFF_PN0_/D

   1175.8 v axn_wvalid (in)
   1371.0 v axn_wvalid_down_2/Y      three segments down the centre channel
   1469.7 v axn_wvalid_west/Y
   1721.4 v axn_wvalid_0/Y           four arm repeaters, about 64 ps a position
   1777.8 v u_axi_w/u_group_0/spare_valid$_SDFF_PN0_/D

The plan puts the slices' handshake control in the centre position. The
guides (``flow/trunk/guides.tcl``) now put all 27 handshake registers and
the gates that feed only them into the centre's band. The first placement
with that rule moved 99 cells, and the ready from the south then went out
to the end strip and back, because the state logic read ``advance`` and
``spare_valid`` through the buffer trees that synthesis had built for the
group's payload registers::

  -195.4  13     axs_wready -> u_axi_w/u_group_8/spare_valid$_SDFF_PN0_/D

The state logic now reads each signal from its root, through no buffer of
the payload's trees, and a gate that it shares with the payload logic gets
a copy of its own at the centre (17 gates copied, 41 inputs moved to their
root, 116 cells in all). The payload registers' enables and selects stay
with their lanes and come from registers or from the ready's arm.

The data inputs
---------------

The repair had put its repeaters about 170 um apart on the north data
inputs, and each routed segment took 77 to 116 ps (runs/trunk-axi-inputs.rst).
Each north input now gets four BUFx6f below its port buffer, evenly spaced
from the pin to the middle of the AXI band (about 77 um apart, neighbouring
bits a few rows apart), held in place through global placement: 2,620
repeaters in all.

The skew between positions
--------------------------

``fabric_clk`` was balanced 12 ps later for each position away from the
centre (``TRUNK_FABRIC_SKEW``), for the valid and the ready. Port budgets
count from the registers' mean arrival, and in the repaired trunk the inner
groups' registers stood 80 ps ahead of the register nearest the mean, which
the north data inputs into ``u_group_2`` lost (-36.5 ps in the sign-off
run). With the handshake at the centre the skew is 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Setup at SS in func (ps)
     - Previous trunk (s5c build)
     - Repeaters, skew 12
     - Handshake at the centre, no copies
     - Handshake with copies, skew 0
   * - After the tree (placement parasitics)
     - -138.1 (18 endpoints)
     - -130.6 (105)
     - -195.4 (95)
     - +0.8 (0)
   * - Global route
     - -64.4 (14)
     - -95.7 (206)
     - not run
     - +5.8 (0)

At global route the last placement also reads hold at FF -21.2 ps on 40
endpoints, against -39.4 ps on 322 in the previous trunk, and its worst
setup paths are ``fout_ready`` into the output stage. Those figures are the
flow's own, both corners in one session. The second and third placements
were stopped after the tree, since their reports showed the cause.
