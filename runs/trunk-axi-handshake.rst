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
     - Previous trunk (runs/trunk-axi-inputs.rst)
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

Routed, the trunk read setup -0.3 ps at SS on one path (``fout_ready`` into
the output stage), hold -29.4 ps at FF on 119 endpoints and -19.3 ps at
SS, and 83 slew misses, against -46.0 ps, -49.2 ps on 305 endpoints and 69
in the previous trunk. Its repair round (``make trunk-repair``, 30 ps of
setup margin and 15 ps of hold margin) added 6 slew buffers and 164 hold
buffers, moved 68 new buffers to their loads, and read +28.7 ps and +15.0
ps by estimate with 25 slew misses left. Routed afresh (52.7 minutes, 14.3
GB at 4 threads), it read::

   after slow: setup WNS -6.2 ps, TNS -6.2 ps, hold WNS 11.0 ps, TNS 0.0 ps
   after fast: setup WNS 157.7 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
   after: failing endpoints setup 1, hold 0; slew violations 61, capacitance 0

   slack  cells  start -> end
    -6.2   7     axn_wstrb[9] -> u_axi_w/u_group_1/spare_data[1]$_DFF_P_/D

The flow's final report on that layout counts 43 slew misses, all on scan
enable pins of ``u_hop_3``'s slice (up to 0.395 ns), on a net of 73 loads
behind a BUFx24 (``load_slew2754``) whose input net the round's slew repair
had estimated from placement.

Sign-off run of the repaired trunk
----------------------------------

``signoff run signoff/trunk.toml --record`` on that layout, with the signed-off
tile's GDS and its sign-off run under ``build/signoff/tile``::

   SIGNOFF FAIL trunk (not signed off): 26 passed; failed: ir; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

``macros`` and ``levels`` pass now: the abstract no longer changes with the
tile's rounds, and the trunk carries the tile whose own run passed. DRC,
LVS, clocks, routing, equivalence, the benches and the mutants pass too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired trunk before (runs/trunk-repair.rst)
     - This trunk
   * - Setup at SS
     - -36.5 ps, 129 endpoints
     - -0.7 ps, 1 endpoint (``axn_wstrb[9]``)
   * - Hold at FF
     - -2.5 ps
     - +5.3 ps
   * - Slew misses at SS
     - 55 pins, AXI group logic
     - 43 pins, scan enable of ``u_hop_3``'s slice
   * - macros, levels
     - fail
     - pass
   * - Power
     - 17.6 mW (the tiles left out)
     - 537.6 mW (each tile with its own run's 65.0 mW)

The IR check now counts the tiles' power, and reads 5.38% on VDD and 5.74%
on VSS at ``u_tile_1`` against 2.0%. Its solver puts each tile's current
into one node at the middle of each of the tile's M5 supply pins, so that
nearly all of it leaves through the one M6 strap beside the middle
(``ir/VDD.current.csv``)::

   M6,166.4200,207.1770,M7,166.4200,207.1770,6.403e-03
   M5,168.8120,207.1770,M5,168.8120,208.6260,3.923e-03

The pins run the tile's full height under about 74 M6 straps, and the tile's own
grid spreads its current along them, so ``trunk:ir`` stands as a tool row
again. Its stand-in, ``make ir-tiles``, spreads each tile's current over
the crossings of its pins with the trunk's straps, and passes VDD (0.40%)
but not VSS::

   ir_tiles VSS: trunk cells worst 2.583% (18.08 mV) at wire1745 (469.6, 5.9 um), 67 pins over 2.0%
   FAIL ir_tiles: VSS worst drop 2.586% against 2.0% (straps load), worst pin 2.583% (18.08 mV) at wire1745 (469.6, 5.9 um)

The worst pins lie in the top row of the strip below ``u_tile_4``. Read
from the routed database, every VDD and VSS rail of that strip has its via
stack up to M5 under each of the 29 M5 straps (VSS at y = 1.08 to 5.40 um,
VDD at 1.35 to 5.67 um) but the top row's VSS rail at y = 5.94 um, where the
strip's M5 straps end (5.96 um on VSS), so that rail is fed along M1 and M2
from the channels, 44 um away. The grid needs the strip's M5 straps to reach
past that rail, or no cell in that row; both need the trunk rebuilt from its
floorplan.

Second repair round
-------------------

The second repair round (``settle``, slew margin 30 ps, the first round's
timing margins) ran on a copy of this trunk with the flow's extraction of
it, at 4 threads::

   cells: 64909 at the start, 141 added, 0 removed, 5 resized, 68 swapped in Vt, 3 moved; flops added 0
   nets changed 278, detailed route violations 0, antenna violations 0
   after slow: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 15.1 ps, TNS 0.0 ps
   after fast: setup WNS 173.5 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps
   after: failing endpoints setup 0, hold 0; slew violations 0, capacitance 0
   run time 96.6 min, peak memory 14.4 GB

Its first run was ended by the kernel's OOM killer while two sign-off runs
and a scan simulation shared the machine, and ran again alone. On that
layout ``signoff run signoff/trunk.toml --only slack,electrical`` read setup
+13.9 ps at SS and hold +10.9 ps at FF, with no slew, capacitance or fanout
miss, and failed only on the two pending rows that nothing fails under any
more; those rows are removed. That run is no sign-off. No whole sign-off
run has read the second round's layout, so its DRC, LVS and IR figures and
the levels and macros checks on it are not known yet.

Own checks on the final layouts
-------------------------------

On the signed-off tile and this trunk (``make flat-timing``, ``make
port-clocks``, ``make scan-sim-trunk``, ``make signoff-floorplan``):

- Flat timing fails: setup -0.7 ps at SS in ``func`` on the same AXI input
  path, and hold -7.1 ps at FF in both modes on ``scan_in[2]`` into
  ``u_tile_0``'s first scan flop (``u_conv1/u_bias2/q[66]`` SI), which the
  trunk alone, timed on the tile's view, reads as met. Hold inside each
  tile is 9.1 ps, as in the tile alone.
- Port-register clocks pass: at FF the trunk's farthest port register is
  30.6 ps from the mean (``u_parser/u_input/out_data[16]``), against the
  44.4 ps window.
- The scan shift simulation passes on all 16 chains (57,788 flops).
- The floorplan and scan targets pass at both levels (tile 8, trunk 7).

On the second round's layout, with the parasitics of its ``--only
slack,electrical`` run, flat timing reads setup +13.1 ps at SS and hold
+12.6 ps at SS, and still -6.8 ps at FF in both modes on the scan inputs
into ``u_tile_0``'s first scan flops.
