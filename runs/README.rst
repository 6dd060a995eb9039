Runs
====

One row for each run that decided something. Timing is setup at SS in mode
``func`` at 925.9 ps with placement parasitics and ideal clocks unless the
record says otherwise; hold is at FF before any clock tree. Overflow is the
global-route probe's total, where one was made. No run has reached routing,
so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - tile-synth-first, 16 lanes
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,198
     - 55,431
   * - tile-synth-first, 8 lanes
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,453
     - 48,221
   * - tile-place-first, mixed flavors
     - tile
     - detailed placement
     - +31.9
     - 0
     - -7.4
     - 
     - 
     - 6,432
     - 47,786
   * - tile-place-first, LVT mapping
     - tile
     - detailed placement
     - +13.4
     - 0
     - -12.3
     - 16,098
     - 
     - 6,484
     - 48,614
   * - tile-gap-fix
     - tile
     - detailed placement
     - +21.7
     - 0
     - -14.0
     - 11,918
     - 
     - 6,470
     - 47,895
   * - tile-strip-guides, not adopted
     - tile
     - detailed placement
     - -80.0
     - -6,860
     - 
     - 5,959
     - 
     - 
     - 
   * - trunk-synth
     - trunk
     - synthesis
     - +279 (ideal wires)
     - 0
     - 
     - 
     - 
     - 3,444
     - 26,955
   * - trunk-place, run C
     - trunk
     - detailed placement
     - 
     - 
     - 
     - 355,434
     - 
     - 
     - 37,870
   * - trunk-axi-split
     - trunk
     - detailed placement
     - -351.06
     - -140,817
     - 
     - 1,615
     - 
     - 
     - 
   * - trunk-place-timing
     - trunk
     - detailed placement
     - -351.06
     - -140,817
     - 
     - 
     - 
     - 
     - 

Other records: tile-floorplan-pdn (the tile's grid), tile-gp-check (the
placement check and its faults), trunk-clock-plan (the trunk's tree and the
early branch for the port registers, derived before any tree was built).
Trunk figures rest on tile abstracts and are estimates.
