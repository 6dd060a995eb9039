make signoff from an empty build folder
=======================================

``make signoff`` ran once end to end on a fresh clone of commit 7a0b7c2,
with ``build`` a link to an empty folder, ``NUM_CORES`` 8 and
``SIGNOFF_PARALLEL`` 2 (two steps side by side), on the 15-core machine.
It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each and
then every own check and its fault. No lock stood beside the clone to
compare with, so the command's ``lock`` check was not applicable there; the
limits were read from the repository's own copies.

.. list-table:: Steps, as the run's summary gives them
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - tile-final (synthesis to GDS)
     - 4,275
     - routed, 0 router violations
   * - tile-views
     - 102
     - LEF and Liberty at three corners, one corner a session
   * - signoff-tile
     - 2,010
     - SIGNOFF OPEN: 25 passed; open: slack, clocks, electrical
   * - trunk-final (synthesis to GDS on the routed tile's views)
     - 5,377
     - routed
   * - signoff-trunk
     - 7,203
     - SIGNOFF FAIL: 24 passed; failed: record; open: ir, slack, electrical, levels
   * - own checks and their faults
     - 
     - 17 steps: 15 pass, ``port-clocks`` and ``flat-timing`` fail

The run took 4 hours 56 minutes from the empty folder to the last step,
with other runs sharing the machine for most of it, and ended::

   19 passed, 3 failed

The own checks, each with the fault that must fail it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset run (``xprop``) and its fault
     - pass, fault rejected
   * - scan shift simulation, tile and trunk, and the tile's fault
     - pass through every chain, 3 broken netlists rejected
   * - SLVT share, tile and trunk, and its fault
     - 2.71% and 0.51% against 32%, fault rejected
   * - floorplan and scan targets at final, and the fault
     - 7 met at the trunk, wrong settings rejected
   * - ``ir-tiles`` and its fault
     - 0.58% (VDD) and 0.52% (VSS) against 2.0%, one-node feed rejected
   * - ``port-clocks`` and its fault
     - fails: two of the tile's port registers stand 59.6 ps from its mean at
       SS and one 48.1 ps at FF, against the ECO period's 44.4 ps; the
       trunk's latest port register at 898.5 ps passes the 1,000 ps budget
   * - ``flat-timing`` and its fault
     - fails: setup -95.2 ps at SS (TNS -21.95 ns with the tiles' own
       misses), hold -8.2 ps at SS and -41.1 ps at FF, in both modes

The tile came out identical to the recorded tile of runs/tile-outline.rst,
whose stages had been run from several commits: 57,721 cells, setup -94.7
ps at SS (132 endpoints), hold -9.6 ps at FF (94 endpoints), 119 slew pins,
two port registers 59.5 ps from the mean at SS, IR drop 0.64%, DRC and LVS
passing. Its detailed route took 32.6 minutes at 22.2 GB, and the trunk's
59.3 minutes at 14.4 GB.

This was the first trunk built on the views of the routed tile of the
present outline (the recorded trunk used views from the tile's global
route). Its flow report after extraction::

   slow: setup WNS -96.4 ps, TNS -2314.9 ps, hold WNS -8.2 ps, TNS -11.5 ps
   fast: setup WNS 74.6 ps, TNS 0.0 ps, hold WNS -41.1 ps, TNS -2791.0 ps
   slow core_clk: mean register arrival 838.4 ps, latest arrivals 474.4 to 916.5 ps
   -96.4   5  axn_wdata[159] -> u_axi_w/u_group_2/spare_data[39]$_DFF_P_/D
   -82.2  11  axn_wvalid -> u_axi_w/u_group_8/spare_valid$_SDFF_PN0_/D

The AXI data input read +16.7 ps at global route and -96.4 ps after
routing: its port buffer stood about 100 um from the pin (see
runs/trunk-axi-inputs.rst).

The trunk's sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Clean build
     - Recorded trunk (runs/trunk-outline.rst)
   * - setup/func/SS
     - -95.2 ps, 98 endpoints, TNS -2.18 ns (AXI inputs)
     - -82.5 ps, 121 endpoints, TNS -1.79 ns
   * - hold/func/FF
     - -41.1 ps, 254 endpoints (hop to hop)
     - -71.0 ps, 548 endpoints
   * - hold/func/SS, TT
     - -8.2 ps (2), -16.9 ps (23)
     - -16.2 ps, -48.5 ps
   * - slew at SS
     - 83 pins, up to 0.578 ns (``input602/A``)
     - 69 pins, up to 0.578 ns
   * - clocks
     - passes
     - passes
   * - IR drop (the command's solver)
     - 5.37% and 5.72%
     - 5.37% and 5.72%
   * - DRC, LVS, routing
     - pass (0 router violations)
     - pass
   * - record
     - fails: hold -41.1 ps, recorded -71.0 ps (tolerance 18.5 ps)
     - 

``record`` fails because the recorded trunk was built on views of the tile
from its global route, and no trunk on the routed tile's views has been
recorded; ``signoff/pending`` lists it. The ``tool:`` row on IR drop was
tried again in this run and reads as before.

A step's status was the exit status of its make target, and ``signoff
run`` ends without an error on an open verdict, so the summary counted
``signoff-tile`` as passed beside its ``SIGNOFF OPEN`` line. The sign-off
steps now fail on any verdict but ``SIGNOFF PASS`` (checked with a stand-in
command that prints an open verdict, which fails the step, and one that
prints a pass, which passes it).
