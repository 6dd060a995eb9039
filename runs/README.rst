Runs
====

One row for each run that decided something. Timing is setup at SS in mode
``func`` at 925.9 ps; the parasitics follow the stage (placement estimates up
to the clock tree, global-route estimates at global route, extracted after
routing), and clocks are ideal before the tree. Hold is at FF. Overflow is
the global route's total, from a probe before the clock tree. DRC is the
detailed router's count at the end of routing.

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
   * - tile-gap-crossing, unguided with gap buffers
     - tile
     - detailed placement
     - +21.9
     - 0
     - -13.9
     - 1,121
     - 
     - 6,483
     - 47,971
   * - tile-gap-crossing, guided
     - tile
     - detailed placement
     - +12.7
     - 0
     - -13.9
     - 
     - 
     - 6,666
     - 46,641
   * - tile-gap-crossing, guided
     - tile
     - clock tree
     - +0.2
     - 0
     - +0.1
     - 
     - 
     - 7,867
     - 58,363
   * - tile-gap-crossing, guided
     - tile
     - global route
     - -64.4
     - -4,726
     - +8.8
     - 0
     - 
     - 7,998
     - 59,848
   * - signoff-first
     - tile
     - GDS, sign-off
     - -118.2
     - -6,399
     - -1.4 (-32.0 at SS)
     - 0
     - 4
     - 7,998
     - 59,848
   * - trunk-axi-timing, before
     - trunk
     - detailed placement
     - -396.8
     - -139,419
     - +4.6
     - 
     - 
     - 
     - 29,973
   * - trunk-axi-timing, after
     - trunk
     - detailed placement
     - -132.1
     - -1,661
     - +4.9
     - 
     - 
     - 
     - 31,284
   * - trunk-clock-tree
     - trunk
     - clock tree
     - -107.1
     - -17,244
     - -12.6
     - 
     - 
     - 
     - 35,105
   * - trunk-route, no repair
     - trunk
     - global route
     - -198.4
     - -81,453
     - -99.3
     - 0
     - 12,410 after one iteration
     - 
     - 35,105
   * - trunk-route, tile's global-route views
     - trunk
     - global route
     - -324.7
     - -204,098
     - -160.0
     - 0
     - 
     - 5,130
     - 36,960
   * - trunk-route, tile's global-route views
     - trunk
     - GDS
     - -287.6
     - -133,960
     - -136.4
     - 
     - 0
     - 5,130
     - 36,960
   * - tile-fanout-trees, before
     - tile
     - global route
     - -64.4
     - -4,726
     - +8.8
     - 0
     - 
     - 7,998
     - 59,848
   * - tile-fanout-trees, after
     - tile
     - global route
     - -9.4
     - -13.7
     - +9.3
     - 0
     - 
     - 7,906
     - 58,216
   * - trunk-clock-balance
     - trunk
     - clock tree
     - -145.5
     - -19,028
     - +10.0
     - 
     - 
     - 4,862
     - 32,794
   * - trunk-clock-balance
     - trunk
     - global route
     - -77.3
     - -18,032
     - -33.9
     - 0
     - 
     - 5,187
     - 34,230
   * - trunk-clock-balance
     - trunk
     - GDS
     - -141.1
     - -46,789
     - -49.1
     - 
     - 0
     - 5,187
     - 34,230
   * - tile-fanout-trees, routed
     - tile
     - GDS
     - -45.8
     - -1,245
     - -4.1
     - 
     - 4
     - 7,907
     - 58,216
   * - tile-outline, first route
     - tile
     - GDS
     - -118.4
     - -3,046
     - -17.4
     - 0
     - 0
     - 7,883
     - 58,416
   * - tile-outline
     - tile
     - clock tree
     - -0.6
     - -0.6
     - +1.2
     - 
     - 
     - 7,629
     - 55,175
   * - tile-outline
     - tile
     - global route
     - -23.6
     - -201
     - +3.9
     - 0
     - 
     - 7,834
     - 57,721
   * - tile-outline
     - tile
     - GDS
     - -94.7
     - -2,723
     - -9.6
     - 0
     - 0
     - 7,834
     - 57,721
   * - trunk-crossings, every change
     - trunk
     - global route
     - -44.2
     - -2,710
     - -70.4
     - 0
     - 
     - 4,829
     - 33,769
   * - trunk-outline
     - trunk
     - global route
     - -43.7
     - -648
     - -54.7
     - 0
     - 
     - 4,826
     - 33,760
   * - trunk-outline
     - trunk
     - GDS
     - -82.8
     - -2,460
     - -71.0
     - 0
     - 0
     - 4,826
     - 33,760

   * - signoff-clean (make signoff, 7a0b7c2)
     - tile
     - GDS
     - -94.7
     - -2,723
     - -9.6
     - 0
     - 0
     - 7,834
     - 57,721
   * - signoff-clean (make signoff, 7a0b7c2)
     - trunk
     - GDS
     - -96.4
     - -2,315
     - -41.1
     - 
     - 0
     - 4,821
     - 33,700
   * - tile-clock-balance, not adopted
     - tile
     - clock tree
     - +0.1
     - 0
     - +7.9
     - 
     - 
     - 7,614
     - 54,949
   * - tile-clock-balance, not adopted
     - tile
     - global route
     - -18.1
     - -104
     - -32.7
     - 
     - 
     - 7,911
     - 58,785
   * - tile-clock-balance, not adopted
     - tile
     - GDS
     - -91.5
     - -3,053
     - -20.0
     - 
     - 0
     - 7,911
     - 58,785
   * - tile-control-trees
     - tile
     - clock tree
     - -2.2
     - -2
     - +1.2
     - 
     - 
     - 7,655
     - 55,526
   * - tile-control-trees
     - tile
     - global route
     - -15.6
     - -78
     - +2.6
     - 0
     - 
     - 7,903
     - 58,713
   * - tile-control-trees
     - tile
     - GDS
     - -73.3
     - -724
     - -9.0
     - 
     - 0
     - 7,903
     - 58,713
   * - trunk-axi-inputs
     - trunk
     - global route
     - -64.4
     - -552
     - -39.4
     - 
     - 
     - 4,902
     - 33,715
   * - trunk-axi-inputs
     - trunk
     - GDS
     - -46.0
     - -1,305
     - -49.2
     - 
     - 0
     - 4,902
     - 33,715
   * - tile-repair, 5 ps margin
     - tile
     - repair round, GDS
     - -41.8
     - -114
     - -15.9
     - 
     - 0
     - 7,972
     - 59,361
   * - tile-repair, 50 ps margin
     - tile
     - repair round, GDS
     - +9.0
     - 0
     - -6.7
     - 
     - 0
     - 8,072
     - 60,620
   * - trunk-repair
     - trunk
     - repair round, GDS
     - -39.4
     - -1,178
     - +0.2
     - 
     - 0
     - 4,967
     - 34,542
   * - tile-repair, settle round (signed off)
     - tile
     - repair round, GDS
     - +13.0
     - 0
     - +9.1
     - 
     - 0
     - 8,116
     - 61,056
   * - trunk-axi-handshake, after the tree
     - trunk
     - clock tree
     - +0.8
     - 0
     - +10.0
     - 
     - 
     - 4,892
     - 35,230
   * - trunk-axi-handshake, global route
     - trunk
     - global route
     - +5.8
     - 0
     - -21.2
     - 
     - 
     - 
     - 
   * - trunk-axi-handshake, routed
     - trunk
     - GDS
     - -0.3
     - -0.3
     - -29.4
     - 
     - 0
     - 4,878
     - 35,212
   * - trunk-axi-handshake, repair round
     - trunk
     - repair round, GDS
     - -6.2
     - -6.2
     - +5.3
     - 
     - 0
     - 5,022
     - 37,152
   * - trunk-axi-handshake, settle round
     - trunk
     - repair round, GDS
     - +9.2
     - 0
     - +10.9
     - 
     - 0
     - 5,041
     - 37,293
   * - trunk-grid-rail, after the tree
     - trunk
     - clock tree
     - +0.8
     - 0
     - +10.0
     - 
     - 
     - 4,875
     - 35,174
   * - trunk-grid-rail, global route
     - trunk
     - global route
     - -8.0
     - -258.9
     - -15.0
      - 
     - 
     - 4,877
     - 35,203
   * - trunk-grid-rail, routed
     - trunk
     - GDS
     - -14.4
     - -325.7
     - -17.8
     - 
     - 0
     - 4,877
     - 35,203
   * - trunk-grid-rail, repair round
     - trunk
     - repair round, GDS
     - +8.9
     - 0
     - +7.8
     - 
     - 0
     - 5,016
     - 37,063
   * - trunk-grid-rail, settle round
     - trunk
     - repair round, GDS
     - +16.3
     - 0
     - +12.8
     - 
     - 0
     - 5,036
     - 37,219
   * - trunk-slew-split, settle round with the split at 224 ps
     - trunk
     - repair round, GDS
     - +5.0
     - 0
     - +12.7
     - 
     - 0
     - 5,049
     - 37,280
   * - trunk-slew-split, split round
     - trunk
     - repair round, GDS
     - +17.5
     - 0
     - +9.9
     - 
     - 0
     - 5,087
     - 37,460
   * - eco-rounds, tile setup round (888.9 ps)
     - tile
     - ECO round, GDS
     - -16.2
     - -16.2
     - +9.4
     - 
     - 0
     - 8,137
     - 61,226
   * - eco-rounds, tile resize round (888.9 ps)
     - tile
     - ECO round, GDS
     - -17.0
     - -17.0
     - +10.8
     - 
     - 0
     - 8,146
     - 61,305
   * - eco-rounds, tile wire round (888.9 ps, signed off)
     - tile
     - ECO round, GDS
     - +1.2
     - 0
     - +11.5
     - 
     - 0
     - 8,156
     - 61,403
   * - rebuild, tile routed base
     - tile
     - GDS
     - -73.3
     - -724
     - -9.0
     - 
     - 0
     - 7,903
     - 58,713
   * - rebuild, tile repair round
     - tile
     - repair round, GDS
     - +12.7
     - 0
     - -6.5
     - 
     - 0
     - 8,072
     - 60,620
   * - rebuild, tile settle round (signed off)
     - tile
     - repair round, GDS
     - +26.0
     - 0
     - +10.7
     - 
     - 0
     - 8,119
     - 61,101
   * - rebuild, tile ECO setup round (888.9 ps)
     - tile
     - ECO round, GDS
     - -37.5
     - -78
     - +12.1
     - 
     - 0
     - 8,135
     - 61,220
   * - rebuild, tile ECO resize round (888.9 ps)
     - tile
     - ECO round, GDS
     - -9.2
     - -21
     - +11.8
     - 
     - 0
     - 8,143
     - 61,275
   * - rebuild, tile ECO wire round (888.9 ps)
     - tile
     - ECO round, GDS
     - -13.3
     - -25
     - +14.0
     - 
     - 0
     - 8,156
     - 61,400
   * - eco-held-wires, sizing round (888.9 ps, not kept)
     - tile
     - ECO round, held wires
     - -19.7
     - -45
     - +14.7
     - 
     - 6
     - 8,158
     - 61,419
   * - eco-held-wires, flop and pin swaps (888.9 ps, not kept)
     - tile
     - ECO round, held wires
     - -11.3
     - -22
     - +14.7
     - 
     - 6
     - 8,157
     - 61,422
   * - eco-held-wires, same edits, nets beside new cells rerouted (not kept)
     - tile
     - ECO round, held wires
     - -13.2
     - -38
     - +14.8
     - 
     - 0
     - 8,157
     - 61,422
   * - eco-held-wires, patch round (888.9 ps, capture flops to SLVT, replaced)
     - tile
     - ECO round, no route
     - -9.2
     - -16
     - +11.2
     - 
     - 0
     - 8,156
     - 61,400
   * - eco-held-wires, patch round with repeaters and sizing (888.9 ps)
     - tile
     - ECO round, held wires
     - -7.3
     - -11
     - +11.2
     - 
     - 0
     - 8,157
     - 61,405
   * - rebuild, trunk routed base
     - trunk
     - GDS
     - +1.1
     - 0
     - -30.9
     - 
     - 0
     - 4,879
     - 35,223
   * - rebuild, trunk repair round
     - trunk
     - repair round, GDS
     - +3.6
     - 0
     - +7.5
     - 
     - 0
     - 5,046
     - 37,504
   * - rebuild, trunk settle round
     - trunk
     - repair round, GDS
     - +10.2
     - 0
     - +9.3
     - 
     - 0
     - 5,086
     - 37,801
   * - rebuild, trunk split round
     - trunk
     - repair round, GDS
     - +20.4
     - 0
     - +11.3
     - 
     - 0
     - 5,135
     - 38,119
   * - rebuild, trunk ECO setup round (888.9 ps, held wires)
     - trunk
     - ECO round, GDS
     - +10.3
     - 0
     - +9.5
     - 
     - 0
     - 5,138
     - 38,138
   * - view-derates, trunk ECO setup round (888.9 ps, held wires, tile views with derates)
     - trunk
     - ECO round, GDS
     - +11.4
     - 0
     - -7.2 (flow's 25 ps scan-input margin)
     - 
     - 0
     - 5,138
     - 38,140
   * - eco-held-wires, trunk ECO setup round (888.9 ps, new tile views, feature-port hold margin)
     - trunk
     - ECO round, GDS
     - +5.2
     - 0
     - -6.2 (flow's 25 ps scan-input margin)
     - 
     - 0
     - 5,152
     - 38,332
   * - rebuild, trunk routed base (RTL of commit 9a3e0fc)
     - trunk
     - GDS
     - -14.4
     - -844.1
     - -13.6
     - 
     - 0
     - 4,897
     - 35,312
   * - rebuild, trunk repair round (RTL of commit 9a3e0fc)
     - trunk
     - repair round, GDS
     - -10.5
     - -20.3
     - +12.3
     - 
     - 0
     - 5,033
     - 37,135
   * - rebuild, trunk second repair round, settle (RTL of commit 9a3e0fc)
     - trunk
     - repair round, GDS
     - +7.4
     - 0
     - +12.1
     - 
     - 0
     - 5,064
     - 37,324
   * - rebuild, trunk third repair round, split (RTL of commit 9a3e0fc)
     - trunk
     - repair round, GDS
     - +14.3
     - 0
     - +13.2
     - 
     - 0
     - 5,096
     - 37,483
   * - rebuild, trunk third repair round with 15 ps more hold margin on the feature inputs (RTL of commit 9a3e0fc, set aside)
     - trunk
     - repair round, GDS
     - -23.3
     - -28.3
     - +14.2
     - 
     - 0
     - 5,108
     - 37,635
   * - rebuild, trunk ECO setup round (888.9 ps, held wires, RTL of commit 9a3e0fc)
     - trunk
     - ECO round, GDS
     - +8.8
     - 0
     - -10.4 (flow's 25 ps scan-input margin)
     - 
     - 0
     - 5,107
     - 37,564

The trunk-clock-balance rows use the routed tile's views; the trunk-outline
rows use views of the new tile from its global route; the signoff-clean and
trunk-axi-inputs and trunk-repair rows use the views of the clean build's routed tile, and
the trunk-axi-handshake, trunk-grid-rail and trunk-slew-split rows those of the signed-off tile, and the rebuild trunk rows those of the rebuilt tile, the view-derates row those of the ECO tile with the derates in its input constraints, and the last eco-held-wires row those of the ECO tile after its fourth round with repeaters. The rows for the RTL of commit 9a3e0fc use the views of the repaired tile as built again, which equals the rebuilt tile to the digit, and their ECO row those of the ECO tile as built again. Rows at 888.9 ps
time ``core_clk`` at the ECO period. Records without a
row: signoff-trunk-first (the trunk's first whole sign-off run, flat timing,
port clocks and the spread IR check; its figures are those of the last
trunk-route row). ``runs/signoff.csv`` holds the figures of the last
recorded sign-off run of each level, written by ``signoff run --record``.

Other records: tile-floorplan-pdn (the tile's grid), tile-gp-check (the
placement check and its faults), trunk-clock-plan (the trunk's tree and the
early branch for the port registers, derived before any tree was built),
trunk-scan (the trunk's chains), eco-rounds (the round script and the
edit-only and stopped rounds), mutant-survivors
(the survivors traced to the ports, and the check of output pixel spacing), release-runs (``signoff run
--release`` at every level). Trunk figures rest on tile views from the
placed tile unless the record says otherwise, and are estimates.
